BUILD ?= build/flow
export BUILD

# the installed flow's platform files and the kits
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# abc hangs with a long TMPDIR or no TERM
export TMPDIR := /tmp
export TERM ?= dumb

# layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

# Thread counts are fixed per stage, since the placer and the router repeat exactly only at a fixed count.
# Each script sets its own count with set_thread_count (flow/settings.tcl gives the default of 4); the flags
# here repeat those counts and must stay equal to them:
#   synthesis 4 (read_slang), floorplan, power grid, scan swap, placement, spares, scan stitch 4,
#   clock tree 8, global route 8, detailed route 12, ECO 8 (its extraction 4, its detailed route 12),
#   final fill and extraction 8, project checks and views 2 to 4, sign-off 8 cores (-j 8)
YOSYS ?= yosys
OPENROAD_BASE ?= openroad -no_init -no_splash -exit
OPENROAD ?= $(OPENROAD_BASE) -threads 4
OPENROAD_8 ?= $(OPENROAD_BASE) -threads 8
OPENROAD_12 ?= $(OPENROAD_BASE) -threads 12
SIGNOFF_CORES ?= 8

RTL := $(sort $(wildcard rtl/*.sv))
# the flow times the functional mode only
SDC := constraints/gre_func.sdc constraints/gre_common.sdc
COMMON := flow/settings.tcl flow/lib.tcl

LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pdn scan place spares stitch cts grt route eco final check-final ci-checks scan-shift views signoff ci ci-function ci-model ci-rtl ci-flow ci-early ci-floorplan-check clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
spares: $(BUILD)/6_spares.odb
stitch: $(BUILD)/7_scan.odb
cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final.gds

# Each stage depends on a digest of its inputs' content, not on their dates. The digest file is rewritten only
# when the content changes, so a fresh checkout with a warm build folder reruns nothing.
define digest
	@mkdir -p $(LOGS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

$(BUILD)/1_synth.digest: FORCE
	$(call digest,$(RTL) flow/synth.tcl flow/settings.tcl)

$(BUILD)/2_floorplan.digest: $(BUILD)/1_synth.v FORCE
	$(call digest,$(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON))

$(BUILD)/3_pdn.digest: $(BUILD)/2_floorplan.odb FORCE
	$(call digest,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON))

$(BUILD)/4_scan.digest: $(BUILD)/3_pdn.odb FORCE
	$(call digest,$(BUILD)/3_pdn.odb flow/scan_swap.tcl $(COMMON))

$(BUILD)/5_place.digest: $(BUILD)/4_scan.odb FORCE
	$(call digest,$(BUILD)/4_scan.odb flow/place.tcl $(SDC) $(COMMON))

$(BUILD)/6_spares.digest: $(BUILD)/5_place.odb FORCE
	$(call digest,$(BUILD)/5_place.odb flow/spares.tcl $(COMMON))

$(BUILD)/7_scan.digest: $(BUILD)/6_spares.odb FORCE
	$(call digest,$(BUILD)/6_spares.odb flow/scan_stitch.tcl $(COMMON))

$(BUILD)/8_cts.digest: $(BUILD)/7_scan.odb FORCE
	$(call digest,$(BUILD)/7_scan.odb flow/cts.tcl $(SDC) $(COMMON))

$(BUILD)/9_grt.digest: $(BUILD)/8_cts.odb FORCE
	$(call digest,$(BUILD)/8_cts.odb flow/grt.tcl $(SDC) $(COMMON))

$(BUILD)/10_route.digest: $(BUILD)/9_grt.odb FORCE
	$(call digest,$(BUILD)/9_grt.odb flow/drt.tcl $(COMMON))

$(BUILD)/11_eco.digest: $(BUILD)/10_route.odb FORCE
	$(call digest,$(BUILD)/10_route.odb flow/eco.tcl flow/extract.tcl flow/extract_db.tcl $(SDC) $(COMMON))

# The final stage fills FINAL_FROM: the ECO stage's database, which passes the routed database through
# unchanged where the extracted layout shows no miss; FINAL_FROM=10_route skips the ECO.
FINAL_FROM ?= 11_eco
export FINAL_FROM
$(BUILD)/final.digest: $(BUILD)/$(FINAL_FROM).odb FORCE
	$(call digest,$(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/extract.tcl $(COMMON))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.digest
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.digest
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.digest
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.digest
	$(OPENROAD) flow/scan_swap.tcl > $(LOGS)/4_scan.log 2>&1 || (tail -20 $(LOGS)/4_scan.log; exit 1)

$(BUILD)/5_place.odb: $(BUILD)/5_place.digest
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || (tail -40 $(LOGS)/5_place.log; exit 1)

$(BUILD)/6_spares.odb: $(BUILD)/6_spares.digest
	$(OPENROAD) flow/spares.tcl > $(LOGS)/6_spares.log 2>&1 || (tail -20 $(LOGS)/6_spares.log; exit 1)

$(BUILD)/7_scan.odb: $(BUILD)/7_scan.digest
	$(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/7_scan.log 2>&1 || (tail -20 $(LOGS)/7_scan.log; exit 1)

# the long stages run on 8 threads, detailed route on 12
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.digest
	$(OPENROAD_8) flow/cts.tcl > $(LOGS)/8_cts.log 2>&1 || (tail -40 $(LOGS)/8_cts.log; exit 1)

$(BUILD)/9_grt.odb: $(BUILD)/9_grt.digest
	$(OPENROAD_8) flow/grt.tcl > $(LOGS)/9_grt.log 2>&1 || (tail -40 $(LOGS)/9_grt.log; exit 1)

$(BUILD)/10_route.odb: $(BUILD)/10_route.digest
	$(OPENROAD_12) flow/drt.tcl > $(LOGS)/10_route.log 2>&1 || (tail -40 $(LOGS)/10_route.log; exit 1)

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.digest
	$(OPENROAD_8) flow/eco.tcl > $(LOGS)/11_eco.log 2>&1 || (tail -40 $(LOGS)/11_eco.log; exit 1)

# final.odb, final.def and final.v come with the GDS
$(BUILD)/final.gds: $(BUILD)/final.digest
	$(OPENROAD_8) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -40 $(LOGS)/final.log; exit 1)

# The placement stage itself stops on unconstrained endpoints, unmatched SDC names, illegal macros and
# unconnected supplies. The floorplan check then runs on the placed database, whose chains are not stitched yet.
ci-flow: $(BUILD)/5_place.odb ci-floorplan-check
	CHECK_SCAN=pending $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || (cat $(LOGS)/check_floorplan.log; exit 1)

# the floorplan check must pass the good floorplan and fail the broken copies
ci-floorplan-check: $(BUILD)/2_floorplan.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1 || (tail -40 $(LOGS)/floorplan_bad.log; exit 1)

clean:
	rm -rf $(BUILD)

# checks of every landing
SIGNOFF ?= signoff

ci: ci-model ci-rtl ci-function ci-flow ci-early

# the committed cases must be what the generator writes, and each must replay through the model
ci-model:
	python3 -m unittest discover -s tests/model
	rm -rf build/ci/cases
	python3 model/gen_cases.py --out build/ci/cases > /dev/null
	for case in build/ci/cases/*.hex; do cmp $$case tests/cases/$$(basename $$case) || exit 1; done
	for case in tests/cases/*.hex; do python3 model/gre_model.py $$case > /dev/null || exit 1; done

# elaboration stops on any LANES but 4; no control output is unknown after reset, and the check fails a broken copy
ci-rtl:
	tests/elab/lanes.sh
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad

ci-function:
	$(SIGNOFF) run signoff/gre.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/gre.toml --early $(BUILD)/5_place.odb

# project checks of the final database: spare cells, SLVT share, clocks, and each seen to fail on a broken copy
check-final: $(BUILD)/final.gds
	$(OPENROAD) flow/check_spares.tcl > $(LOGS)/check_spares.log 2>&1 || (cat $(LOGS)/check_spares.log; exit 1)
	$(OPENROAD) flow/check_final.tcl > $(LOGS)/check_final.log 2>&1 || (tail -40 $(LOGS)/check_final.log; exit 1)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_spares.log $(LOGS)/check_final.log
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1 || (cat $(LOGS)/check_floorplan_final.log; exit 1)

ci-checks: $(BUILD)/final.gds
	$(OPENROAD) tests/cases/spares_bad.tcl > $(LOGS)/spares_bad.log 2>&1 || (tail -40 $(LOGS)/spares_bad.log; exit 1)

# shift through every chain of the final netlist, and fail a netlist with one flop bypassed
scan-shift: $(BUILD)/final.gds
	tests/scan/run.sh
	tests/scan/run.sh --break

# hand-off views: LEF, Liberty per corner, netlist, SDC and SPEF
views: $(BUILD)/views/gre_FF.lib

$(BUILD)/views/gre_FF.lib: $(BUILD)/final.gds flow/views.tcl $(SDC) $(COMMON)
	$(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 || (tail -40 $(LOGS)/views.log; exit 1)

# the whole base revision from RTL to GDS, the project's checks, and the sign-off
signoff: ci-model ci-rtl $(BUILD)/final.gds check-final ci-checks scan-shift views
	$(SIGNOFF) run signoff/gre.toml --record -j $(SIGNOFF_CORES)
