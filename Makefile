FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build/orxeq
RTL_FILES ?= flow/rtl_files.txt
SDC ?= constraints/func.sdc
CLOCK_PERIOD_PS ?= 888.889

RTL := $(shell grep -v '^\s*\#' $(RTL_FILES) 2>/dev/null)
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
YOSYS = TMPDIR=/tmp yosys
STAGE_ENV = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow OUT_DIR=$(BUILD) RTL_FILES=$(RTL_FILES) \
	SDC_FILE=$(SDC) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

# Runs a stage with its log and its run time in $(BUILD)/logs
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	$(STAGE_ENV) $(1) > $(BUILD)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(($$(date +%s) - start)) s, exit $$status" | tee -a $(BUILD)/logs/$(2).log $(BUILD)/logs/times.txt; \
	exit $$status
endef

.PHONY: synth floorplan pdn place ci-flow check-floorplan bench clean
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
ci-flow: $(BUILD)/4_place_global.odb

$(BUILD)/1_synth.v: flow/synth.tcl flow/platform.tcl $(RTL_FILES) $(RTL)
	$(call stage,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan_plan.tcl flow/platform.tcl
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl
	$(call stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

PLACE_INPUTS = $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_replace.tcl flow/timing.tcl $(SDC)

$(BUILD)/4_place.odb: $(PLACE_INPUTS)
	$(call stage,$(OPENROAD) flow/place.tcl,4_place)

$(BUILD)/4_place_global.odb: $(PLACE_INPUTS)
	$(call stage,STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl,4_place_global)

check-floorplan: $(BUILD)/4_place.odb
	CHECK_ODB=$(BUILD)/4_place.odb openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

bench:
	signoff run signoff/orxeq.toml --only bench --out build/signoff_bench

clean:
	rm -rf $(BUILD)

# BACK END
.PHONY: scan cts groute route final
scan: $(BUILD)/5_1_scan.odb
cts: $(BUILD)/5_2_cts.odb
groute: $(BUILD)/6_1_groute.odb
route: $(BUILD)/6_2_route.odb
final: $(BUILD)/6_final.gds

$(BUILD)/5_1_scan.odb: $(BUILD)/4_place.odb flow/scan_stitch.tcl flow/timing.tcl $(SDC)
	$(call stage,$(OPENROAD) flow/scan_stitch.tcl,5_1_scan)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh
