include = "signoff/gre_compact.limits.toml"
design = "design.json"

[vars]
final = "build/compact/flow/final"

[files]
# synthesis is shared with the base: the derivative starts from its netlist
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from a clk_ing flop to a clk flop"

[[allow]]
what = "constant_output"
names = ["res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]",
         "res_data[29]", "res_data[30]", "res_data[31]", "res_data[43]", "res_data[44]",
         "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]",
         "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]",
         "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]",
         "res_data[60]", "res_data[61]", "res_data[63]"]
reason = "reserved result bits and the spare status bit are 0 in this revision, by the interface specification"

[[allow]]
what = "unread_input"
names = ["req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]",
         "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
         "req_data[61]"]
reason = "reserved request bits are ignored, by the interface specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.read_gray", "u_ingest.read_pointer[3]", "u_ingest.write_gray", "u_ingest.write_pointer[3]"]
reason = "Gray-coded queue pointers; synthesis shares the top Gray bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_entry[*].entry_data"]
to = ["u_ingest.head_entry"]
reason = "queue words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_ingest.g_entry[*].entry_data"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a scan chain reaches scan_out, which carries data only in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_ing_n"]
modes = ["func"]
reason = "ingest reset pin, synchronized in both domains"
