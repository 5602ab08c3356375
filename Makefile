BUILD ?= build/flow
export BUILD

# A derivative level (flow/variant_NAME.tcl) builds in its own folder from the base's synthesized netlist.
FLOW_VARIANT ?=
SYNTH_BUILD ?= $(BUILD)
export FLOW_VARIANT SYNTH_BUILD
SYNTH_V := $(SYNTH_BUILD)/1_synth.v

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
#   final fill and extraction 8, project checks and views 2 to 4 (the timing models' sweep 1, four sessions at a
#   time), sign-off 8 cores (-j 8)
# In make signoff the compact derivative builds beside the base at a lower priority (nice 10), so that its
# stages take the cores that the base's leave idle and never slow the base and its respin, which set the pace.
# Sign-offs may overlap: --record locks runs/signoff.csv while it rewrites it.
YOSYS ?= yosys
OPENROAD_BASE ?= openroad -no_init -no_splash -exit
OPENROAD ?= $(OPENROAD_BASE) -threads 4
OPENROAD_8 ?= $(OPENROAD_BASE) -threads 8
OPENROAD_12 ?= $(OPENROAD_BASE) -threads 12
SIGNOFF_CORES ?= 8
COMPACT_NICE ?= nice -n 10

# Memory: every session that can take more than a few GB holds its peak from a pool (flow/memory.py), and waits in
# the order of asking until the pool has room. The pool leaves about 6 GB of the 47 GB machine to the smaller
# sessions. Peaks measured in clean-8, with some margin: detailed route 17.5 GB on the base and 15 on the
# derivative, the ECO stage 23.5 and 20, the respin stage 24.5 with its checker sessions (18.6 each) inside it,
# a sign-off on 8 cores 16, the views 10 and the final stage 5.
MEMORY_POOL_GB ?= 41
MEMORY = python3 flow/memory.py run --state $(CURDIR)/build/.memory --pool $(MEMORY_POOL_GB)
ROUTE_GB ?= 17.5
ECO_GB ?= 23.5
STATUS := build/status

RTL := $(sort $(wildcard rtl/*.sv))
# the flow times the functional mode only
SDC := constraints/gre_func.sdc constraints/gre_common.sdc
COMMON := flow/settings.tcl flow/lib.tcl $(if $(FLOW_VARIANT),flow/variant_$(FLOW_VARIANT).tcl)

LOGS := $(BUILD)/logs

RESPIN ?= build/respin
RESPIN_FLOW := $(RESPIN)/flow

.PHONY: base-signoff all synth floorplan pdn scan place spares stitch cts grt route eco final check-final ci-checks scan-shift views views-check views-check-bad signoff ci ci-function ci-model ci-rtl ci-flow ci-early ci-floorplan-check clean FORCE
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
# when the content changes, so a fresh checkout with a warm build folder reruns nothing. The new digest goes to a
# file of its own shell's, since two sub-makes may check the same stage at once.
define digest
	@mkdir -p $(LOGS) $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs changed: $(@F)"; fi
endef

$(BUILD)/1_synth.digest: FORCE
	$(call digest,$(RTL) flow/synth.tcl flow/settings.tcl)

$(BUILD)/2_floorplan.digest: $(SYNTH_V) FORCE
	$(call digest,$(SYNTH_V) flow/floorplan.tcl $(COMMON))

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
	$(call digest,$(BUILD)/7_scan.odb flow/cts.tcl flow/scan_reorder.tcl $(SDC) $(COMMON))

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
	$(MEMORY) $(ROUTE_GB) -- $(OPENROAD_12) flow/drt.tcl > $(LOGS)/10_route.log 2>&1 || (tail -40 $(LOGS)/10_route.log; exit 1)

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.digest
	$(MEMORY) $(ECO_GB) -- $(OPENROAD_8) flow/eco.tcl > $(LOGS)/11_eco.log 2>&1 || (tail -40 $(LOGS)/11_eco.log; exit 1)

# final.odb, final.def and final.v come with the GDS
$(BUILD)/final.gds: $(BUILD)/final.digest
	$(MEMORY) 5 -- $(OPENROAD_8) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -40 $(LOGS)/final.log; exit 1)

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

# ci-function, ci-respin and the two flows through placement are independent; .ci/run runs them side by side
ci: ci-model ci-rtl ci-function ci-flow ci-early ci-respin ci-compact

# the committed cases must be what the generator writes, and each must replay through the model; the respin's
# spare-cell access rule on small DEFs of its own, and its line-end fix on markers of its own, with a broken copy
ci-model:
	python3 -m unittest discover -s tests/model
	python3 tests/cases/spare_access_cases.py
	tests/cases/corner_fix.sh
	tests/cases/corner_fix.sh --bad
	rm -rf build/ci/cases
	python3 model/gen_cases.py --out build/ci/cases > /dev/null
	for case in build/ci/cases/*.hex; do cmp $$case tests/cases/$$(basename $$case) || exit 1; done
	for case in tests/cases/*.hex; do python3 model/gre_model.py $$case > /dev/null || exit 1; done

# elaboration stops on any LANES but 4; no control output is unknown after reset, and the check fails a broken copy
ci-rtl:
	tests/elab/lanes.sh
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad
	tests/acc_read/run.sh
	tests/acc_read/run.sh --bad

ci-function:
	$(SIGNOFF) run signoff/gre.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/function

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

$(BUILD)/views/gre_FF.lib: $(BUILD)/final.gds flow/views.tcl flow/views_lib.py $(SDC) $(COMMON)
	$(MEMORY) 10 -- $(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 || (tail -40 $(LOGS)/views.log; exit 1)

# The timing models against flat timing of the block, port by port at SS, TT and FF (flow/views_check.tcl), for
# any level's views (BUILD=build/respin/flow, or compact-views-check).
views-check: views
	$(call check_views,$(BUILD))

# its broken copy: flat FF timing against the SS model, whose slow clock-to-output hides hold at a level above
views-check-bad: views
	$(call check_views_bad,$(BUILD))

define check_views
	BUILD=$(1) $(OPENROAD) flow/views_check.tcl > $(1)/logs/views_check.log 2>&1 || (tail -30 $(1)/logs/views_check.log; exit 1)
	tail -30 $(1)/logs/views_check.log
endef

define check_views_bad
	! BUILD=$(1) VIEWS_CHECK_DIR=$(1)/views/check_bad VIEWS_CHECK_CORNERS=FF VIEWS_CHECK_SWAP=FF=SS $(OPENROAD) flow/views_check.tcl > $(1)/logs/views_check_bad.log 2>&1
	tail -12 $(1)/logs/views_check_bad.log
endef

# The three levels from RTL to GDS (the base, its respin and the compact derivative, which builds beside the
# base), their views, every project check and the three sign-offs. Each level's checks and sign-off start as
# soon as that level is built, beside its views and while the others still build; each check and sign-off runs
# even when an earlier one fails, each level writes its results to build/status, and the target fails if any of
# them failed. The machine's memory in use is sampled into build/memory.log, and its peak is given at the end.
# Run it with make -j6.
signoff:
	@mkdir -p $(STATUS); rm -f build/memory.log
	@python3 flow/memory.py sample build/memory.log & sampler=$$!; \
	trap "kill $$sampler 2>/dev/null" INT TERM; \
	$(MAKE) COMPACT_AFTER=$(RESPIN_FLOW)/respin_eco.odb signoff-levels; status=$$?; \
	kill $$sampler; wait $$sampler; \
	python3 flow/memory.py peak build/memory.log > $(STATUS)/memory || status=1; \
	cat $(STATUS)/memory; \
	exit $$status

signoff-levels: signoff-gre signoff-respin signoff-compact views-gre views-respin views-compact
	@status=0; \
	for level in gre gre_respin gre_compact; do \
	    for part in "" _views; do \
	        result=$$(cat $(STATUS)/$$level$$part 2>/dev/null || echo "no result"); \
	        echo "make signoff: $$level$$part $$result"; \
	        [ "$$result" = "checks and sign-off passed" ] || [ "$$result" = "views checked" ] || status=1; \
	    done; \
	done; \
	exit $$status

.PHONY: signoff-levels signoff-gre signoff-respin signoff-compact views-gre views-respin views-compact

# each level's timing models against its flat timing, and the broken copy, once its views are written
views-gre: views
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre_views
	status=0; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "views checked"; else echo "failed"; fi > $(STATUS)/gre_views

views-respin: respin-views
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre_respin_views
	status=0; \
	$(MAKE) respin-views-check || status=1; \
	if [ $$status -eq 0 ]; then echo "views checked"; else echo "failed"; fi > $(STATUS)/gre_respin_views

views-compact: compact-views
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre_compact_views
	status=0; \
	$(COMPACT_MAKE) views-check || status=1; \
	$(COMPACT_MAKE) views-check-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "views checked"; else echo "failed"; fi > $(STATUS)/gre_compact_views

signoff-gre: ci-model ci-rtl $(BUILD)/final.gds
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre
	status=0; \
	$(MAKE) check-final || status=1; \
	$(MAKE) ci-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MEMORY) 16 -- $(SIGNOFF) run signoff/gre.toml --record -j $(SIGNOFF_CORES) || status=1; \
	if [ $$status -eq 0 ]; then echo "checks and sign-off passed"; else echo "failed"; fi > $(STATUS)/gre

signoff-respin: respin-check-model $(RESPIN_FLOW)/1_synth.v $(RESPIN_FLOW)/final.gds
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre_respin
	status=0; \
	$(MAKE) -k respin-checks || status=1; \
	$(MEMORY) 16 -- $(SIGNOFF) run signoff/gre_respin.toml --record -j $(SIGNOFF_CORES) || status=1; \
	if [ $$status -eq 0 ]; then echo "checks and sign-off passed"; else echo "failed"; fi > $(STATUS)/gre_respin

signoff-compact: ci-model ci-rtl compact-final
	@mkdir -p $(STATUS); rm -f $(STATUS)/gre_compact
	status=0; \
	$(MAKE) compact-checks || status=1; \
	$(MEMORY) 16 -- $(SIGNOFF) run signoff/gre_compact.toml --record -j $(SIGNOFF_CORES) || status=1; \
	if [ $$status -eq 0 ]; then echo "checks and sign-off passed"; else echo "failed"; fi > $(STATUS)/gre_compact

base-signoff: ci-model ci-rtl $(BUILD)/final.gds check-final ci-checks scan-shift views
	$(SIGNOFF) run signoff/gre.toml --record -j $(SIGNOFF_CORES)

# respin sources: a fresh copy of the base with the change patches and the respin bench applied, and the
# respin's cases written by its own model
RESPIN_PATCHES := eco/change1.patch eco/change2.patch eco/bench.patch

.PHONY: respin-src respin-check-model

# a patch must apply exactly, since fuzz or a reject would mean the base moved under it
respin-src:
	rm -rf $(RESPIN)/src
	mkdir -p $(RESPIN)/src
	cp -r rtl tb model doc tests design.json flow constraints $(RESPIN)/src/
	@for patch in $(RESPIN_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --forward -d $(RESPIN)/src < $$patch > $(RESPIN)/patch.log 2>&1; \
	    status=$$?; \
	    cat $(RESPIN)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qiE 'fuzz|reject|failed' $(RESPIN)/patch.log; then \
	        echo "FAIL $$patch does not apply cleanly"; \
	        exit 1; \
	    fi; \
	done
	python3 $(RESPIN)/src/model/gen_cases.py --respin --out $(RESPIN)/src/tests/cases

# the respin model's self-tests, its cases written twice alike and replayed, and the base cases still
# replayed by its default settings
respin-check-model: respin-src
	python3 -m unittest discover -s $(RESPIN)/src/tests/model
	rm -rf $(RESPIN)/cases
	python3 $(RESPIN)/src/model/gen_cases.py --respin --out $(RESPIN)/cases > /dev/null
	for case in $(RESPIN)/cases/*.hex; do cmp $$case $(RESPIN)/src/tests/cases/$$(basename $$case) || exit 1; done
	for case in $(RESPIN)/src/tests/cases/*.hex; do python3 $(RESPIN)/src/model/gre_model.py --change1 --change2 $$case > /dev/null || exit 1; done
	for case in tests/cases/*.hex; do python3 $(RESPIN)/src/model/gre_model.py $$case > /dev/null || exit 1; done

# respin layout: the base's final database with both changes wired from spare cells, metal layers only
RESPIN_LOGS := $(RESPIN_FLOW)/logs
PYTHON_KLAYOUT ?= /opt/eda/bin/python3

.PHONY: respin-synth respin-eco respin-final respin-checks respin-views respin-views-check respin-signoff ci-respin

respin-synth: $(RESPIN_FLOW)/1_synth.v
respin-eco: $(RESPIN_FLOW)/respin_eco.odb
respin-final: $(RESPIN_FLOW)/final.gds

# the patched RTL, synthesized by the base's script from the copy, is the netlist the respin is proved against
$(RESPIN_FLOW)/1_synth.digest: respin-src FORCE
	@mkdir -p $(RESPIN_LOGS)
	$(call digest,$(RESPIN)/src/rtl/*.sv flow/synth.tcl flow/settings.tcl)

$(RESPIN_FLOW)/1_synth.v: $(RESPIN_FLOW)/1_synth.digest
	BUILD=$(RESPIN_FLOW) $(YOSYS) -c $(RESPIN)/src/flow/synth.tcl > $(RESPIN_LOGS)/1_synth.log 2>&1 || (tail -20 $(RESPIN_LOGS)/1_synth.log; exit 1)

$(RESPIN_FLOW)/respin_eco.digest: $(BUILD)/final.gds FORCE
	@mkdir -p $(RESPIN_LOGS)
	$(call digest,$(BUILD)/final.odb $(BUILD)/final.spef eco/respin.tcl eco/spare_access.py eco/held_def.py eco/held_route.tcl eco/held_check.tcl eco/corner_fix.tcl flow/extract.tcl flow/extract_db.tcl $(SDC) $(COMMON))

$(RESPIN_FLOW)/respin_eco.odb: $(RESPIN_FLOW)/respin_eco.digest
	BUILD=$(RESPIN_FLOW) BASE_BUILD=$(BUILD) $(MEMORY) 24.5 -- $(OPENROAD) eco/respin.tcl > $(RESPIN_LOGS)/respin_eco.log 2>&1 || (tail -40 $(RESPIN_LOGS)/respin_eco.log; exit 1)

$(RESPIN_FLOW)/respin_names.digest: $(RESPIN_FLOW)/respin_eco.odb FORCE
	$(call digest,$(RESPIN_FLOW)/respin_eco.odb eco/respin_names.tcl $(COMMON))

$(RESPIN_FLOW)/respin_names.odb: $(RESPIN_FLOW)/respin_names.digest
	BUILD=$(RESPIN_FLOW) $(OPENROAD) eco/respin_names.tcl > $(RESPIN_LOGS)/respin_names.log 2>&1 || (tail -20 $(RESPIN_LOGS)/respin_names.log; exit 1)

# the base's final stage writes the respin's database, DEF, netlist, GDS and SPEF; its rows are already full
$(RESPIN_FLOW)/final.digest: $(RESPIN_FLOW)/respin_names.odb FORCE
	$(call digest,$(RESPIN_FLOW)/respin_names.odb flow/final.tcl flow/extract.tcl $(COMMON))

$(RESPIN_FLOW)/final.gds: $(RESPIN_FLOW)/final.digest
	BUILD=$(RESPIN_FLOW) FINAL_FROM=respin_names $(MEMORY) 5 -- $(OPENROAD_8) flow/final.tcl > $(RESPIN_LOGS)/final.log 2>&1 || (tail -40 $(RESPIN_LOGS)/final.log; exit 1)

# spare cells only and each change within 30 gates, and the layer XOR; each seen to fail on broken copies
respin-checks: $(RESPIN_FLOW)/final.gds
	@mkdir -p $(RESPIN_FLOW)/reports $(RESPIN_FLOW)/bad
	status=0; \
	python3 eco/check_respin.py $(BUILD)/final.def $(RESPIN_FLOW)/final.def --report $(RESPIN_FLOW)/reports/check_respin.txt || status=1; \
	python3 tests/cases/respin_bad.py $(BUILD)/final.def $(RESPIN_FLOW)/final.def --out $(RESPIN_FLOW)/bad || status=1; \
	$(PYTHON_KLAYOUT) eco/xor.py $(BUILD)/final.gds $(RESPIN_FLOW)/final.gds --report $(RESPIN_FLOW)/reports/xor.txt || status=1; \
	$(PYTHON_KLAYOUT) tests/cases/xor_bad.py $(BUILD)/final.gds --out $(RESPIN_FLOW)/bad || status=1; \
	CHECK_DB=$(RESPIN_FLOW)/final.odb $(OPENROAD) flow/check_floorplan.tcl > $(RESPIN_LOGS)/check_floorplan_final.log 2>&1 || { cat $(RESPIN_LOGS)/check_floorplan_final.log; status=1; }; \
	cp $(BUILD)/reports/scan_chains.txt $(RESPIN_FLOW)/reports/; \
	BUILD=$(RESPIN_FLOW) tests/scan/run.sh || status=1; \
	exit $$status

respin-views: $(RESPIN_FLOW)/views/gre_FF.lib

$(RESPIN_FLOW)/views/gre_FF.lib: $(RESPIN_FLOW)/final.gds flow/views.tcl flow/views_lib.py $(SDC) $(COMMON)
	BUILD=$(RESPIN_FLOW) $(MEMORY) 10 -- $(OPENROAD) flow/views.tcl > $(RESPIN_LOGS)/views.log 2>&1 || (tail -40 $(RESPIN_LOGS)/views.log; exit 1)

respin-views-check: respin-views
	$(call check_views,$(RESPIN_FLOW))
	$(call check_views_bad,$(RESPIN_FLOW))

respin-signoff: respin-check-model $(RESPIN_FLOW)/1_synth.v $(RESPIN_FLOW)/final.gds respin-checks respin-views
	$(SIGNOFF) run signoff/gre_respin.toml --record -j $(SIGNOFF_CORES)

# function checks of the patched design, and its synthesized netlist's constraints
ci-respin: respin-check-model $(RESPIN_FLOW)/1_synth.v
	$(SIGNOFF) run signoff/gre_respin.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/respin_function
	$(SIGNOFF) run signoff/gre_respin.toml --early $(RESPIN_FLOW)/1_synth.v

# gre_compact: the same RTL in the compact outline, in its own build folder from the base's synthesized netlist.
# Its stages are the base's, run by a second make with the variant's options; it does not read the base's layout.
COMPACT ?= build/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_FLOW) FLOW_VARIANT=gre_compact SYNTH_BUILD=$(BUILD) ROUTE_GB=15 ECO_GB=20

# In make signoff the derivative's ECO stage waits for the respin stage, since the two do not fit in memory
# together and the respin's chain sets the pace.
COMPACT_AFTER ?=

.PHONY: compact-place compact-grt compact-route compact-final compact-views compact-views-check compact-checks compact-signoff ci-compact hold-report

compact-place: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) $(COMPACT_FLOW)/5_place.odb

compact-grt: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) $(COMPACT_FLOW)/9_grt.odb

compact-route: $(BUILD)/1_synth.v
	+$(COMPACT_NICE) $(COMPACT_MAKE) $(COMPACT_FLOW)/10_route.odb

compact-final: compact-route $(COMPACT_AFTER)
	+$(COMPACT_NICE) $(COMPACT_MAKE) $(COMPACT_FLOW)/final.gds

compact-views: compact-final
	+$(COMPACT_MAKE) views

compact-views-check: compact-views
	+$(COMPACT_MAKE) views-check

# hold buffers by kind and clock arrival by branch after the clock tree
hold-report: $(BUILD)/8_cts.odb
	$(OPENROAD) flow/hold_report.tcl > $(LOGS)/hold_report.log 2>&1 || (tail -20 $(LOGS)/hold_report.log; exit 1)

# the project checks of the derivative's final database, each with its broken copies
compact-checks: compact-final
	status=0; \
	$(COMPACT_MAKE) hold-report || status=1; \
	$(COMPACT_MAKE) check-final || status=1; \
	$(COMPACT_MAKE) ci-checks || status=1; \
	$(COMPACT_MAKE) scan-shift || status=1; \
	exit $$status

compact-signoff: ci-model ci-rtl compact-final compact-views compact-checks
	$(SIGNOFF) run signoff/gre_compact.toml --record -j $(SIGNOFF_CORES)

# CI: the derivative through global placement with its floorplan check and broken copies, then sign-off's
# early checks on that database
ci-compact: $(BUILD)/1_synth.v
	+$(COMPACT_MAKE) ci-flow
	$(SIGNOFF) run signoff/gre_compact.toml --early $(COMPACT_FLOW)/5_place.odb

# The README's layout picture. Cell rows are less than a pixel tall at this scale, so the viewer leaves the cells
# out and the core shows the wiring.
.PHONY: picture
picture:
	full=$$(mktemp --suffix .png) && \
	PICTURE_DB=$(BUILD)/final.odb PICTURE_PNG=$$full $(OPENROAD_BASE) -threads 2 flow/picture.tcl && \
	python3 flow/png_palette.py $$full runs/gre.png "make picture: flow/picture.tcl and flow/png_palette.py on $(BUILD)/final.odb"; \
	status=$$?; rm -f $$full; exit $$status
