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

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads 4

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
COMMON := flow/settings.tcl flow/lib.tcl

LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pdn scan place spares stitch ci ci-function ci-model ci-rtl ci-flow ci-early ci-floorplan-check clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
spares: $(BUILD)/6_spares.odb
stitch: $(BUILD)/7_scan.odb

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
