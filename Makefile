FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build/orxeq
RTL_FILES ?= flow/rtl_files.txt
SDC ?= constraints/func.sdc
CLOCK_PERIOD_PS ?= 888.889

RTL := $(shell grep -v '^\s*\#' $(RTL_FILES) 2>/dev/null)
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
YOSYS = TMPDIR=/tmp yosys
# Level settings: ports whose registers are placed at their pins, and an abstract whose pins
# the floorplan keeps; both empty for release 1.1
PORT_REGISTERS ?=
PIN_LEF ?=
STAGE_ENV = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow OUT_DIR=$(BUILD) RTL_FILES=$(RTL_FILES) \
	SDC_FILE=$(SDC) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) PORT_REGISTERS="$(PORT_REGISTERS)" PIN_LEF=$(PIN_LEF)

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# depends on a stamp with its inputs' checksums, which is rewritten only when they differ.
STAMPS = $(BUILD)/stamps
define inputs_of
$(STAMPS)/$(1): FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# Release 1.1's database and views; the functional ECO is built by make eco1
.DEFAULT_GOAL := all
.PHONY: all
all: $(BUILD)/6_final.gds views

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
ci-flow: $(BUILD)/4_place.odb

$(eval $(call inputs_of,1_synth,flow/synth.tcl flow/platform.tcl $(RTL_FILES) $(RTL)))
$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call stage,$(YOSYS) -c flow/synth.tcl,1_synth)

$(eval $(call inputs_of,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan_plan.tcl flow/platform.tcl $(PIN_LEF)))
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(eval $(call inputs_of,3_pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl))
$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

PLACE_INPUTS = $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_replace.tcl flow/timing.tcl $(SDC)

$(eval $(call inputs_of,4_place,$(PLACE_INPUTS)))
$(BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call stage,$(OPENROAD) flow/place.tcl,4_place)

$(BUILD)/4_place_global.odb: $(STAMPS)/4_place
	$(call stage,STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl,4_place_global)

FLOORPLAN_ODB ?= $(BUILD)/4_place.odb
CHECK_UTILIZATION ?= judge
check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

bench:
	signoff run signoff/orxeq.toml --only bench --out build/signoff_bench

clean:
	rm -rf $(BUILD)

# BACK END
.PHONY: scan cts groute route final check-scan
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

# LAYOUT PICTURE
# The committed picture in doc/images comes from this rule. Highlights need the GUI, which
# runs without a display here.
PICTURE_ODB ?= $(BUILD)/6_final.odb
.PHONY: picture
picture: $(PICTURE_ODB) scripts/layout_picture.tcl
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(BUILD)/reports/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit scripts/layout_picture.tcl
	convert $(BUILD)/reports/layout.png -colors 32 doc/images/orxeq_layout.png

# Tree and setup at SS, hold at FF, then setup again at SS, each with one corner loaded.
# Hold repair with both corners loaded had not ended after 20 minutes.
CTS_INPUTS = flow/cts.tcl flow/corners.tcl flow/repair.tcl flow/slack.tcl $(SDC)

$(BUILD)/5_2_cts_setup.odb: $(BUILD)/5_1_scan.odb $(CTS_INPUTS)
	$(call stage,FLOW_CORNERS=slow $(OPENROAD) flow/cts.tcl,5_2_cts_setup)

# The hold margin covers 99% of the endpoints' loss of FF hold from the tree stage to
# the routed database (run route-5); the routed ECO repairs the rest
CTS_HOLD_MARGIN ?= 15
$(BUILD)/5_2_cts_hold.odb: $(BUILD)/5_2_cts_setup.odb $(CTS_INPUTS)
	$(call stage,FLOW_CORNERS=fast REPAIR_KIND=hold REPAIR_IN=5_2_cts_setup REPAIR_OUT=5_2_cts_hold \
	  CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	  $(OPENROAD) flow/repair.tcl,5_2_cts_hold)

$(BUILD)/5_2_cts.odb: $(BUILD)/5_2_cts_hold.odb $(CTS_INPUTS)
	$(call stage,FLOW_CORNERS=slow REPAIR_KIND=setup REPAIR_IN=5_2_cts_hold REPAIR_OUT=5_2_cts \
	  $(OPENROAD) flow/repair.tcl,5_2_cts)
	$(call stage,FLOW_CORNERS=fast SLACK_STAGE=5_2_cts $(OPENROAD) flow/slack.tcl,5_2_cts_fast)

# Clock arrivals and slews of a stage at one corner
clock-report-%: $(BUILD)/%.odb
	@for corner in TT SS FF; do \
	  $(STAGE_ENV) CLOCK_STAGE=$* CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl \
	    > $(BUILD)/logs/clock_$*_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/reports/clock_$*_$$corner.txt; done

CHECK_SCAN_ODB ?= $(BUILD)/6_final.odb
check-scan: $(CHECK_SCAN_ODB)
	CHECK_ODB=$(CHECK_SCAN_ODB) CHAIN_LIST=$(BUILD)/reports/scan_chains.txt \
	  openroad -threads 1 -no_splash -exit flow/check_scan.tcl

$(BUILD)/6_1_groute.odb: $(BUILD)/5_2_cts.odb flow/groute.tcl flow/corners.tcl flow/slack.tcl $(SDC)
	$(call stage,FLOW_CORNERS=slow $(OPENROAD) flow/groute.tcl,6_1_groute)
	$(call stage,FLOW_CORNERS=fast SLACK_STAGE=6_1_groute $(OPENROAD) flow/slack.tcl,6_1_groute_fast)

$(BUILD)/6_2_route.odb: $(BUILD)/6_1_groute.odb flow/route.tcl
	$(call stage,THREADS=$(THREADS) $(OPENROAD) flow/route.tcl,6_2_route)

# ECO on the routed database in three sessions: slew and setup at SS and hold at FF with
# the functional constraints, one corner each, since with both loaded the divided clocks
# take the slow latency at the fast corner too; then hold at SS and FF with the shift
# constraints, which have one clock, and detailed routing of the nets that the three
# sessions changed. Every session times the routed wires by the routed stage's SPEF,
# extracted in a session of its own.
# The hold sessions repair to 10 ps. With 20 ps, run release-1 put 1,835 hold buffers into
# the routed block at FF, since the tree stage leaves many endpoints at 15 to 20 ps.
ECO_HOLD_MARGIN ?= 10
ECO_INPUTS = flow/eco.tcl flow/corners.tcl constraints/func.sdc flow/shift_repair.sdc
.PHONY: eco
eco: $(BUILD)/6_3_eco.odb
$(BUILD)/6_2_route.spef: $(BUILD)/6_2_route.odb flow/extract.tcl
	$(call stage,FLOW_CORNERS=slow EXTRACT_STAGE=6_2_route $(OPENROAD) flow/extract.tcl,6_2_route_spef)
$(BUILD)/6_3_eco_setup.odb: $(BUILD)/6_2_route.odb $(BUILD)/6_2_route.spef $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=slow ECO_PHASE=setup ECO_IN=6_2_route ECO_OUT=6_3_eco_setup \
	  ECO_SPEF=$(BUILD)/6_2_route.spef $(OPENROAD) flow/eco.tcl,6_3_eco_setup)
$(BUILD)/6_3_eco_hold.odb: $(BUILD)/6_3_eco_setup.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=fast ECO_PHASE=hold ECO_IN=6_3_eco_setup ECO_OUT=6_3_eco_hold \
	  ECO_SPEF=$(BUILD)/6_2_route.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,6_3_eco_hold)
$(BUILD)/6_3_eco_shift.odb: $(BUILD)/6_3_eco_hold.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS="slow fast" ECO_PHASE=shift ECO_IN=6_3_eco_hold ECO_OUT=6_3_eco_shift \
	  ECO_SPEF=$(BUILD)/6_2_route.spef SDC_FILE=flow/shift_repair.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl,6_3_eco_shift)

# Detailed routing of a round's changed nets. A session that stops on a pin without access
# point leaves <result>_retry.odb, with that pin's net unrouted, for the next attempt.
define eco_route
	@in=$(1); \
	for attempt in 1 2 3; do \
	  rm -f $(BUILD)/$(2)_retry.odb; \
	  $(MAKE) --no-print-directory eco-route ECO_ROUTE_IN=$$in ECO_ROUTE_OUT=$(2) ECO_ATTEMPT=$$attempt && exit 0; \
	  [ -f $(BUILD)/$(2)_retry.odb ] || exit 1; \
	  mv $(BUILD)/$(2)_retry.odb $(BUILD)/$(2)_retry_$$attempt.odb; \
	  mv $(BUILD)/$(2)_retry.nets $(BUILD)/$(2)_retry_$$attempt.nets; \
	  in=$(2)_retry_$$attempt; \
	done; exit 1
endef

$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco_shift.odb flow/eco.tcl
	$(call eco_route,6_3_eco_shift,6_3_eco)

.PHONY: eco-route
eco-route:
	$(call stage,ECO_PHASE=route ECO_IN=$(ECO_ROUTE_IN) ECO_OUT=$(ECO_ROUTE_OUT) ECO_RETRY=$(ECO_ROUTE_OUT)_retry \
	  ECO_SPEF= THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl,$(ECO_ROUTE_OUT)_route_$(ECO_ATTEMPT))

# TRIM ROUND
# The detailed router of the first round moves wires of nets that the repair never touched,
# clock nets among them: in run release-2 the worst hold path at FF went from 10.0 ps in
# the repair to 0.8 ps routed, on a scan input net that no phase changed. A second round
# on the routed and extracted result repairs hold at FF in both modes, and at SS in shift,
# to TRIM_HOLD_MARGIN, which touches only the endpoints that the first round's routing
# left below it. A round that changes no net keeps the routed database as it is.
TRIM_HOLD_MARGIN ?= 5
.PHONY: trim
trim: $(BUILD)/6_4_trim.odb
$(BUILD)/6_3_eco.spef: $(BUILD)/6_3_eco.odb flow/extract.tcl
	$(call stage,FLOW_CORNERS=slow EXTRACT_STAGE=6_3_eco $(OPENROAD) flow/extract.tcl,6_3_eco_spef)
$(BUILD)/6_4_trim_hold.odb: $(BUILD)/6_3_eco.odb $(BUILD)/6_3_eco.spef $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=fast ECO_PHASE=hold ECO_IN=6_3_eco ECO_OUT=6_4_trim_hold \
	  ECO_SPEF=$(BUILD)/6_3_eco.spef ECO_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,6_4_trim_hold)
$(BUILD)/6_4_trim_shift.odb: $(BUILD)/6_4_trim_hold.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS="slow fast" ECO_PHASE=shift ECO_IN=6_4_trim_hold ECO_OUT=6_4_trim_shift \
	  ECO_SPEF=$(BUILD)/6_3_eco.spef SDC_FILE=flow/shift_repair.sdc ECO_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl,6_4_trim_shift)
$(BUILD)/6_4_trim.odb: $(BUILD)/6_4_trim_shift.odb flow/eco.tcl
	$(call eco_route,6_4_trim_shift,6_4_trim)

# The final views come from the trim round's database, or from another routed stage's with
# ROUTED (6_3_eco, 6_2_route)
ROUTED ?= 6_4_trim
$(BUILD)/6_final.odb: $(BUILD)/$(ROUTED).odb flow/final.tcl flow/corners.tcl flow/slack.tcl $(SDC)
	$(call stage,FLOW_CORNERS=slow ROUTED=$(ROUTED) $(OPENROAD) flow/final.tcl,6_final)
	$(call stage,FLOW_CORNERS=fast SLACK_STAGE=6_final $(OPENROAD) flow/slack.tcl,6_final_fast)

# The LEF paths of the KLayout technology count from the DEF's folder
LEF_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef)
CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# The macros have no GDS and stay black boxes
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(BUILD)
	$(call stage,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=orxeq -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,6_gds)

# OWN SIGN-OFF CHECKS
.PHONY: four-state scan-shift check-clocks check-vt checks
FINAL_ODB = $(BUILD)/6_final.odb
SCAN_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(BUILD)/5_1_scan.odb)
CLOCK_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(BUILD)/5_2_cts.odb)
VT_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(BUILD)/5_1_scan.odb)
# Parasitics for the clock check on the final database: the sign-off run's, one SPEF for
# each corner, or else the final stage's own extraction
SIGNOFF_SPEF = build/signoff_full/parasitics/CORNER.spef
FINAL_SPEF = $(if $(wildcard $(subst CORNER,SS,$(SIGNOFF_SPEF))),$(SIGNOFF_SPEF),$(wildcard $(BUILD)/6_final.spef))
CLOCK_SPEF ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_SPEF),)

SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt

FOUR_STATE_BENCH ?= tests/four_state/four_state_tb.sv
FOUR_STATE_MODELS ?=

four-state:
	RTL_FILES=$(RTL_FILES) FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) FOUR_STATE_WORK=$(BUILD)/checks/four_state \
	  FOUR_STATE_MODELS="$(FOUR_STATE_MODELS)" bash scripts/four_state.sh

scan-shift:
	SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(BUILD)/checks/scan bash scripts/scan_shift.sh $(SCAN_ODB)

check-clocks:
	CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_WORK=$(BUILD)/checks/clocks FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 1 -no_splash -exit scripts/check_clocks.tcl

check-vt:
	CHECK_ODB=$(VT_ODB) openroad -threads 1 -no_splash -exit scripts/check_vt.tcl

# Every register data pin and SRAM input has a setup and a hold check in mode shift, with
# the committed shift constraints read as sign-off reads them. On a database with its clock
# tree the clocks are propagated. The spare levels' tie-clocked flip-flops are counted apart.
SHIFT_TIMED_ODB ?= $(CLOCK_ODB)
SHIFT_TIMED_TREE ?= $(if $(filter %4_place.odb %5_1_scan.odb,$(SHIFT_TIMED_ODB)),0,1)
SHIFT_TIED_CLOCKS ?= 0
.PHONY: check-shift-timed check-shift-timed-fault
check-shift-timed:
	CHECK_ODB=$(SHIFT_TIMED_ODB) CHECK_TREE=$(SHIFT_TIMED_TREE) CHECK_TIED_CLOCKS=$(SHIFT_TIED_CLOCKS) \
	  openroad -threads 1 -no_splash -exit scripts/check_shift_timed.tcl

# The same check on a copy of the shift constraints with test_mode held at 1 on its port must
# fail, naming untimed pins
check-shift-timed-fault:
	@rm -rf $(BUILD)/faults/shift; mkdir -p $(BUILD)/faults/shift
	cp constraints/shift.sdc $(BUILD)/faults/shift/shift.sdc
	patch -p1 -d $(BUILD)/faults/shift < tests/faults/shift/test_mode_case.patch
	@if CHECK_ODB=$(SHIFT_TIMED_ODB) CHECK_TREE=$(SHIFT_TIMED_TREE) CHECK_SDC=$(BUILD)/faults/shift/shift.sdc \
	  openroad -threads 1 -no_splash -exit scripts/check_shift_timed.tcl > $(BUILD)/faults/shift/check.log 2>&1; then \
	  tail -n 8 $(BUILD)/faults/shift/check.log; echo "check-shift-timed passed on test_mode held at 1"; exit 1; fi
	@grep -q "pins untimed" $(BUILD)/faults/shift/check.log || \
	  { tail -n 8 $(BUILD)/faults/shift/check.log; echo "check-shift-timed failed without naming untimed pins"; exit 1; }
	@grep -E "^(registers|SRAMs|pins without|shift timing)" $(BUILD)/faults/shift/check.log
	@echo "check-shift-timed failed on test_mode held at 1, as it must"

# Every check runs even after another has failed. The model check builds the views first.
# An ECO has no placement stage of its own, so CHECK_PLACED is empty there.
CHECK_PLACED ?= $(BUILD)/4_place.odb
checks:
	@failed=""; \
	for target in four-state scan-shift check-clocks check-vt check-shift-timed check-models; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$(CHECK_PLACED)" ]; then \
	  $(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(CHECK_PLACED) || failed="$$failed check-floorplan"; \
	fi; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(VT_ODB) CHECK_UTILIZATION=report \
	  || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

$(BUILD)/5_2_cts_tree.odb: $(BUILD)/5_1_scan.odb flow/cts.tcl flow/corners.tcl $(SDC)
	$(call stage,FLOW_CORNERS=slow STOP_AFTER_TREE=1 $(OPENROAD) flow/cts.tcl,5_2_cts_tree)

# SIGN-OFF
# The whole run: every stage of release 1.1 to GDS, the ECO on its result, the spare-cell base
# on the ECO's and the metal-only revision 2 on the base, the 1,200 MHz grade beside them from
# its own copy of the sources, the sign-off command on the five final databases with their
# figures recorded in runs/signoff.csv (the command locks the file while it writes), and the
# project's own checks on each. At most SIGNOFF_SLOTS sign-off runs go side by side, since
# run release-7 lost two of four to the out-of-memory killer beside the spare level's routing.
SIGNOFF_SLOTS ?= 2
SLOT = SIGNOFF_SLOTS=$(SIGNOFF_SLOTS) bash scripts/signoff_slot.sh
.PHONY: signoff
signoff:
	@mkdir -p build; rm -rf build/slots; status=0; \
	bash scripts/memory_peak.sh build/memory_peak.txt $$$$ & \
	$(MAKE) --no-print-directory grade-views > build/grade_build.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory $(BUILD)/6_final.gds views || status=1; \
	$(SLOT) signoff run signoff/orxeq.toml --record --out build/signoff_full > build/signoff_full.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	{ $(MAKE) --no-print-directory spare-layout > build/spare_build.log 2>&1 || exit 1; \
	  { $(MAKE) --no-print-directory eco2-layout && $(ECO2_MAKE) views && \
	    $(MAKE) --no-print-directory eco2-map eco2-mask-list && \
	    $(SLOT) signoff run signoff/$(ECO2_NAME).toml --record --out build/signoff_eco2 > build/signoff_eco2.log 2>&1; \
	  } > build/eco2_build.log 2>&1 & eco2=$$!; \
	  { $(SPARE_MAKE) views && $(MAKE) --no-print-directory spare-map && \
	    $(SLOT) signoff run signoff/orxeq_spare.toml --record --out build/signoff_spare > build/signoff_spare.log 2>&1; \
	  } >> build/spare_build.log 2>&1; spare_status=$$?; \
	  wait $$eco2 || exit 2; exit $$spare_status; } & spare=$$!; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	$(SLOT) signoff run signoff/orxeq_eco1.toml --record --out build/signoff_eco1 > build/signoff_eco1.log 2>&1 & eco=$$!; \
	wait $$grade || { status=1; tail -n 20 build/grade_build.log; }; \
	$(SLOT) signoff run signoff/orxeq_1200.toml --record --out build/signoff_1200 > build/signoff_1200.log 2>&1 & speed=$$!; \
	wait $$release || status=1; \
	tail -n 40 build/signoff_full.log; \
	$(MAKE) checks || status=1; \
	wait $$eco || status=1; \
	tail -n 40 build/signoff_eco1.log; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	wait $$speed || status=1; \
	tail -n 40 build/signoff_1200.log; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	wait $$spare || { status=1; tail -n 20 build/spare_build.log build/eco2_build.log; }; \
	tail -n 40 build/signoff_spare.log; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	tail -n 40 build/signoff_eco2.log; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	cat build/memory_peak.txt; \
	exit $$status
include flow/views.mk

# FUNCTIONAL ECO
# Release 1.1's final database is the start. The changed RTL and tests are a patch in eco/,
# applied to a copy; the copy is synthesized with the same script and compared with release
# 1.1's netlist, and the cones that differ are brought into the routed database. Repair and
# routing then run in the ECO sessions, on the changed nets only.
START_BUILD = build/orxeq
ECO_NAME = orxeq_eco1
ECO_BUILD = build/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_COPIED = $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/directed/* tests/unit/*/* tests/four_state/*) \
	flow/rtl_files.txt design.json
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib.gz)) \
	$(wildcard $(NLDM)/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib) \
	$(addprefix $(NLDM)/,fakeram_256x64.lib fakeram7_128x64.lib fakeram7_256x32.lib)
ECO_ROUTED = eco_3_route

.PHONY: eco1 eco1-source
eco1-source: $(ECO_SRC)/patched
$(ECO_SRC)/patched: eco/$(ECO_NAME).patch $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents rtl tb tests flow/rtl_files.txt $(ECO_SRC)
	patch -p1 -d $(ECO_SRC) < eco/$(ECO_NAME).patch
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' flow/rtl_files.txt > $(ECO_BUILD)/rtl_files.txt
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' design.json > $(ECO_SRC)/design.json
	touch $@

# The ECO's stages run with a thread count of their own, so that its routing repeats
# whatever THREADS release 1.1 is built with
ECO_THREADS ?= 8
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES=$(ECO_BUILD)/rtl_files.txt ROUTED=$(ECO_ROUTED) \
	THREADS=$(ECO_THREADS)

.PHONY: eco1-views eco1-checks eco1-commit-views
eco1: $(START_BUILD)/6_final.gds $(ECO_SRC)/patched
	$(ECO_MAKE) synth
	$(ECO_MAKE) $(ECO_BUILD)/6_final.gds

eco1-views: eco1
	$(ECO_MAKE) views

eco1-commit-views: eco1
	$(ECO_MAKE) commit-views COMMIT_DIR=views/$(ECO_NAME)

# Deliberate faults of revision 1's register port, each applied to a copy of the ECO's sources,
# must fail the test written for its outcome
.PHONY: eco1-faults
eco1-faults: $(ECO_SRC)/patched
	bash tests/faults/revision1/run.sh

# The ECO keeps release 1.1's scan chains, and its clock check reads the ECO's sign-off parasitics
eco1-checks: eco1
	$(ECO_MAKE) checks CHECK_PLACED= SCAN_CHAINS=$(START_BUILD)/reports/scan_chains.txt \
	  SIGNOFF_SPEF=build/signoff_eco1/parasitics/CORNER.spef FOUR_STATE_BENCH=$(ECO_SRC)/tests/four_state/four_state_tb.sv

$(BUILD)/eco_patch.tcl: $(START_BUILD)/1_synth.v $(BUILD)/1_synth.v flow/eco_patch.py
	@mkdir -p $(BUILD)/reports
	python3 flow/eco_patch.py $(START_BUILD)/1_synth.v $(BUILD)/1_synth.v $@ $(BUILD)/reports/eco_patch.txt \
	  $(ECO_LIBERTY)

$(BUILD)/eco_1_function.odb: $(START_BUILD)/6_final.odb $(BUILD)/eco_patch.tcl flow/eco_function.tcl
	$(call stage,ECO_START=$(START_BUILD)/6_final.odb ECO_PATCH=$(BUILD)/eco_patch.tcl ECO_OUT=eco_1_function \
	  $(OPENROAD) flow/eco_function.tcl,eco_1_function)

ECO_FROZEN = ECO_FROZEN=$(BUILD)/eco_1_function_start_cells.txt ECO_SPEF=$(START_BUILD)/6_final.spef
$(BUILD)/eco_2_setup.odb: $(BUILD)/eco_1_function.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=slow ECO_PHASE=setup ECO_IN=eco_1_function ECO_OUT=eco_2_setup $(ECO_FROZEN) \
	  $(OPENROAD) flow/eco.tcl,eco_2_setup)
$(BUILD)/eco_2_hold.odb: $(BUILD)/eco_2_setup.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=fast ECO_PHASE=hold ECO_IN=eco_2_setup ECO_OUT=eco_2_hold $(ECO_FROZEN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,eco_2_hold)
$(BUILD)/eco_2_shift.odb: $(BUILD)/eco_2_hold.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS="slow fast" ECO_PHASE=shift ECO_IN=eco_2_hold ECO_OUT=eco_2_shift $(ECO_FROZEN) \
	  SDC_FILE=flow/shift_repair.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl,eco_2_shift)
$(BUILD)/eco_3_route.odb: $(BUILD)/eco_2_shift.odb flow/eco.tcl
	$(call eco_route,eco_2_shift,eco_3_route)

# The except list of the ECO's frozen table names the cells that the patch removed. This
# prints it from the build, for signoff/orxeq_eco1.toml.
.PHONY: eco1-except
eco1-except:
	@awk 'BEGIN { printf "except = [" } { printf "%s\"%s\"", (NR > 1 ? ", " : ""), $$1 } END { print "]" }' \
	  $(ECO_BUILD)/eco_1_function_removed.txt | fold -s -w 96 | sed "s/ *$$//"

# SPEED GRADE AT 1,200 MHZ
# Revision 1's RTL (release 1.2) with the timing patches of the grade, applied in order to a
# copy, through the same stages as release 1.1 at the grade's period. The level keeps release
# 1.2's pins and places the stream and output registers at their pins.
GRADE_NAME = orxeq_1200
GRADE_BUILD = build/$(GRADE_NAME)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES ?= grade/orxeq_1200_tready.patch grade/orxeq_1200_welch.patch
GRADE_PERIOD_PS = 833.333
GRADE_THREADS ?= 8
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES=$(GRADE_BUILD)/rtl_files.txt \
	CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) THREADS=$(GRADE_THREADS) PORT_REGISTERS='ref_* obs_* eq_*' \
	PIN_LEF=views/orxeq_eco1/orxeq.lef

.PHONY: grade grade-source grade-views grade-checks grade-commit-views grade-faults
grade-source: $(GRADE_SRC)/patched
$(GRADE_SRC)/patched: eco/$(ECO_NAME).patch $(GRADE_PATCHES) $(ECO_COPIED)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r --parents rtl tb tests model flow/rtl_files.txt $(GRADE_SRC)
	patch -p1 -d $(GRADE_SRC) < eco/$(ECO_NAME).patch
	for file in $(GRADE_PATCHES); do patch -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	sed 's#^rtl/#$(GRADE_SRC)/rtl/#' flow/rtl_files.txt > $(GRADE_BUILD)/rtl_files.txt
	sed -e 's#"rtl/#"$(GRADE_SRC)/rtl/#' -e 's#"tb/#"$(GRADE_SRC)/tb/#' -e 's#0\.888889#0.833333#g' design.json \
	  > $(GRADE_SRC)/design.json
	touch $@

grade: $(GRADE_SRC)/patched
	$(GRADE_MAKE) $(GRADE_BUILD)/6_final.gds

grade-place: $(GRADE_SRC)/patched
	$(GRADE_MAKE) $(GRADE_BUILD)/4_place.odb

grade-views: grade
	$(GRADE_MAKE) views

grade-commit-views: grade
	$(GRADE_MAKE) commit-views COMMIT_DIR=views/$(GRADE_NAME)

# The faults of revision 1 on the grade's sources, at the grade's period
grade-faults: $(GRADE_SRC)/patched
	SOURCE_DIR=$(GRADE_SRC) BUILD_DIR=$(GRADE_BUILD)/faults \
	  PERIOD_NS=$$(awk 'BEGIN { printf "%.6f", $(GRADE_PERIOD_PS) / 1000 }') bash tests/faults/revision1/run.sh

grade-checks: grade
	$(GRADE_MAKE) checks SIGNOFF_SPEF=build/signoff_1200/parasitics/CORNER.spef \
	  FOUR_STATE_BENCH=$(GRADE_SRC)/tests/four_state/four_state_tb.sv

# SPARE-CELL BASE
# Revision 1 with spare-cell clusters over the standard-cell area and the revision read from
# tie cells of its own, built on release 1.2's final database. Its sources are revision 1's
# with the level's patch, and the cluster instances are written from the cluster list.
SPARE_NAME = orxeq_spare
SPARE_BUILD = build/$(SPARE_NAME)
SPARE_SRC = $(SPARE_BUILD)/src
SPARE_CLUSTERS = spare/clusters.txt

.PHONY: spare-source
spare-source: $(SPARE_SRC)/patched
$(SPARE_SRC)/patched: eco/$(ECO_NAME).patch spare/$(SPARE_NAME).patch $(SPARE_CLUSTERS) flow/spare_rtl.py $(ECO_COPIED)
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r --parents rtl tb tests flow/rtl_files.txt design.json $(SPARE_SRC)
	patch -p1 -d $(SPARE_SRC) < eco/$(ECO_NAME).patch
	patch -p1 -d $(SPARE_SRC) < spare/$(SPARE_NAME).patch
	python3 flow/spare_rtl.py $(SPARE_CLUSTERS) > $(SPARE_SRC)/rtl/orxeq_spare_cells.sv
	sed 's#^rtl/#$(SPARE_SRC)/rtl/#' $(SPARE_SRC)/flow/rtl_files.txt > $(SPARE_BUILD)/rtl_files.txt
	sed -i -e 's#"rtl/#"$(SPARE_SRC)/rtl/#' -e 's#"tb/#"$(SPARE_SRC)/tb/#' $(SPARE_SRC)/design.json
	touch $@

# The clusters are packed again on the start database from the committed list, and must come
# out where the list's generation put them. make spare-grid writes the list anew.
SPARE_THREADS ?= 8
SPARE_ROUTED = spare_4_trim
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL_FILES=$(SPARE_BUILD)/rtl_files.txt \
	ROUTED=$(SPARE_ROUTED) THREADS=$(SPARE_THREADS)
SPARE_FROZEN = ECO_FROZEN=$(BUILD)/spare_1_function_start_cells.txt ECO_NEW_PREFIX=spare_

.PHONY: spare spare-grid spare-views spare-checks spare-commit-views
spare-grid: $(ECO_BUILD)/6_final.odb
	openroad -python -no_splash -exit flow/spare_grid.py grid $(ECO_BUILD)/6_final.odb $(SPARE_CLUSTERS)

spare: eco1
	$(MAKE) --no-print-directory spare-layout

# The level's own stages, once release 1.2 is built
.PHONY: spare-layout
spare-layout: $(SPARE_SRC)/patched
	$(SPARE_MAKE) synth
	$(SPARE_MAKE) $(SPARE_BUILD)/6_final.gds

spare-views: spare
	$(SPARE_MAKE) views
	$(MAKE) --no-print-directory spare-map

spare-commit-views: spare-views
	$(SPARE_MAKE) commit-views COMMIT_DIR=views/$(SPARE_NAME)
	cp $(SPARE_BUILD)/views/spare_map.txt views/$(SPARE_NAME)/spare_map.txt

$(BUILD)/spare_cells.tcl: $(ECO_BUILD)/6_final.odb $(SPARE_CLUSTERS) flow/spare_grid.py
	@mkdir -p $(BUILD)/reports
	openroad -python -no_splash -exit flow/spare_grid.py place $(ECO_BUILD)/6_final.odb $(SPARE_CLUSTERS) $@

$(BUILD)/spare_patch.tcl: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/spare_cells.tcl flow/spare_patch.py flow/eco_patch.py
	python3 flow/spare_patch.py $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/spare_cells.tcl $@ \
	  $(BUILD)/reports/spare_patch.txt $(ECO_LIBERTY)

$(BUILD)/spare_1_function.odb: $(ECO_BUILD)/6_final.odb $(BUILD)/spare_patch.tcl $(BUILD)/spare_cells.tcl flow/eco_function.tcl \
  flow/spare_place.tcl
	$(call stage,ECO_START=$(ECO_BUILD)/6_final.odb ECO_PATCH=$(BUILD)/spare_patch.tcl \
	  ECO_SPARES=$(BUILD)/spare_cells.tcl ECO_BUFFER_ALL=1 ECO_OUT=spare_1_function $(OPENROAD) flow/eco_function.tcl,spare_1_function)

# First round: repair of the new and rewired nets only, timed on release 1.2's parasitics
$(BUILD)/spare_2_setup.odb: $(BUILD)/spare_1_function.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=slow ECO_PHASE=setup ECO_IN=spare_1_function ECO_OUT=spare_2_setup $(SPARE_FROZEN) \
	  ECO_SPEF=$(ECO_BUILD)/6_final.spef $(OPENROAD) flow/eco.tcl,spare_2_setup)
$(BUILD)/spare_2_hold.odb: $(BUILD)/spare_2_setup.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=fast ECO_PHASE=hold ECO_IN=spare_2_setup ECO_OUT=spare_2_hold $(SPARE_FROZEN) \
	  ECO_SPEF=$(ECO_BUILD)/6_final.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,spare_2_hold)
$(BUILD)/spare_2_shift.odb: $(BUILD)/spare_2_hold.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS="slow fast" ECO_PHASE=shift ECO_IN=spare_2_hold ECO_OUT=spare_2_shift $(SPARE_FROZEN) \
	  ECO_SPEF=$(ECO_BUILD)/6_final.spef SDC_FILE=flow/shift_repair.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco.tcl,spare_2_shift)
$(BUILD)/spare_3_route.odb: $(BUILD)/spare_2_shift.odb flow/eco.tcl
	$(call eco_route,spare_2_shift,spare_3_route)

# Trim round on the routed and extracted result. The first round times the new nets by
# their pins alone, and the new revision cones span 80 um of the register port, so setup at
# SS is repaired again on their routed wires (run spare-1 missed by 207.6 ps without this).
# Hold at FF follows in both modes. The start cells stay untouched; the nets that new cells
# drive are open to the setup repair, and the nets into endpoints below the hold margin to
# the hold repair.
$(BUILD)/spare_3_route.spef: $(BUILD)/spare_3_route.odb flow/extract.tcl
	$(call stage,FLOW_CORNERS=slow EXTRACT_STAGE=spare_3_route $(OPENROAD) flow/extract.tcl,spare_3_route_spef)
$(BUILD)/spare_4_trim_setup.odb: $(BUILD)/spare_3_route.odb $(BUILD)/spare_3_route.spef $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=slow ECO_PHASE=setup ECO_IN=spare_3_route ECO_OUT=spare_4_trim_setup $(SPARE_FROZEN) \
	  ECO_OPEN_NETS=none ECO_OPEN_NEW=1 ECO_SPEF=$(BUILD)/spare_3_route.spef \
	  $(OPENROAD) flow/eco.tcl,spare_4_trim_setup)
$(BUILD)/spare_4_trim_hold.odb: $(BUILD)/spare_4_trim_setup.odb $(BUILD)/spare_3_route.spef $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS=fast ECO_PHASE=hold ECO_IN=spare_4_trim_setup ECO_OUT=spare_4_trim_hold $(SPARE_FROZEN) \
	  ECO_OPEN_HOLD=$(TRIM_HOLD_MARGIN) ECO_SPEF=$(BUILD)/spare_3_route.spef \
	  ECO_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,spare_4_trim_hold)
$(BUILD)/spare_4_trim_shift.odb: $(BUILD)/spare_4_trim_hold.odb $(ECO_INPUTS)
	$(call stage,FLOW_CORNERS="slow fast" ECO_PHASE=shift ECO_IN=spare_4_trim_hold ECO_OUT=spare_4_trim_shift \
	  $(SPARE_FROZEN) ECO_OPEN_HOLD=$(TRIM_HOLD_MARGIN) ECO_SPEF=$(BUILD)/spare_3_route.spef SDC_FILE=flow/shift_repair.sdc \
	  ECO_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl,spare_4_trim_shift)
$(BUILD)/spare_4_trim.odb: $(BUILD)/spare_4_trim_shift.odb flow/eco.tcl
	$(call eco_route,spare_4_trim_shift,spare_4_trim)

# The level keeps release 1.1's scan chains, and its own simulations need the models of the
# spare and tie cells
spare-checks: spare
	@failed=""; \
	$(SPARE_MAKE) checks CHECK_PLACED= SCAN_CHAINS=$(START_BUILD)/reports/scan_chains.txt SHIFT_TIED_CLOCKS=$(SPARE_FLOPS) \
	  SIGNOFF_SPEF=build/signoff_spare/parasitics/CORNER.spef FOUR_STATE_BENCH=$(SPARE_SRC)/tests/four_state/four_state_tb.sv \
	  FOUR_STATE_MODELS="$$(echo $(SPARE_SRC)/tests/unit/models/*.v)" || failed="$$failed checks"; \
	$(MAKE) --no-print-directory spare-check || failed="$$failed spare-check"; \
	if [ -n "$$failed" ]; then echo "spare checks failed:$$failed"; exit 1; fi; \
	echo "spare checks passed"

# The except list of the level's frozen table: the added cells' prefix, and the revision cones
# of release 1.2 that the patch removed. This prints it from the build, for
# signoff/orxeq_spare.toml.
.PHONY: spare-except
spare-except:
	@awk 'BEGIN { printf "except = [\"spare*\"" } { printf ", \"%s\"", $$1 } END { print "]" }' \
	  $(SPARE_BUILD)/spare_1_function_removed.txt | fold -s -w 96 | sed "s/ *$$//"

# SPARE CHECK AND MAP
# Each cluster holds two spare flip-flops, whose clock pins are on a tie cell
SPARE_FLOPS = $$(( 2 * $$(grep -cv '^\#' $(SPARE_CLUSTERS)) ))
# The level keeps release 1.1's scan chains, so the check reads that chain list
SPARE_CHAINS = $(START_BUILD)/reports/scan_chains.txt
SPARE_CHECK = openroad -python -threads 1 -no_splash -exit scripts/check_spare.py
.PHONY: spare-check spare-map spare-check-faults
spare-check:
	CHECK_ODB=$(SPARE_BUILD)/6_final.odb CHECK_CLUSTERS=$(SPARE_CLUSTERS) CHAIN_LIST=$(SPARE_CHAINS) $(SPARE_CHECK)

spare-map: $(SPARE_BUILD)/views/spare_map.txt
$(SPARE_BUILD)/views/spare_map.txt: $(SPARE_BUILD)/6_final.odb $(SPARE_CLUSTERS) scripts/spare_map.tcl
	@mkdir -p $(@D)
	MAP_ODB=$(SPARE_BUILD)/6_final.odb MAP_FILE=$@ MAP_CLUSTERS=$(SPARE_CLUSTERS) \
	  openroad -threads 1 -no_splash -exit scripts/spare_map.tcl

# The grid, the packing, the spare check and the check's two faults on release 1.1's
# scan-stitched placement, which CI builds in a minute. The grid is generated for that
# database, since its room differs from release 1.2's. It has no revision cells, so the
# revision items are left to the level's own database and its sign-off faults.
SPARE_CI = build/spare_ci
SPARE_CI_CHECK = CHECK_CLUSTERS=$(SPARE_CI)/clusters.txt CHECK_REVISION=0 CHAIN_LIST=$(SPARE_CHAINS) $(SPARE_CHECK)
spare-check-faults: $(START_BUILD)/5_1_scan.odb
	@mkdir -p $(SPARE_CI)
	openroad -python -no_splash -exit flow/spare_grid.py grid $(START_BUILD)/5_1_scan.odb $(SPARE_CI)/clusters.txt
	openroad -python -no_splash -exit flow/spare_grid.py place $(START_BUILD)/5_1_scan.odb $(SPARE_CI)/clusters.txt \
	  $(SPARE_CI)/spare_cells.tcl
	FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) OUT_DIR=$(SPARE_CI) SPARE_IN=$(START_BUILD)/5_1_scan.odb \
	  SPARE_CELLS=$(SPARE_CI)/spare_cells.tcl SPARE_OUT=$(SPARE_CI)/placed.odb \
	  openroad -threads 1 -no_splash -exit tests/spare/ci_database.tcl
	CHECK_ODB=$(SPARE_CI)/placed.odb $(SPARE_CI_CHECK)
	@for fault in spare_cluster_removed spare_output_loaded; do \
	  cp $(SPARE_CI)/placed.odb $(SPARE_CI)/$$fault.odb; \
	  FAULT_ODB=$(SPARE_CI)/$$fault.odb openroad -threads 1 -no_splash -exit tests/faults/$$fault.tcl \
	    > $(SPARE_CI)/$$fault.log 2>&1 || { cat $(SPARE_CI)/$$fault.log; exit 1; }; \
	  if CHECK_ODB=$(SPARE_CI)/$$fault.odb $(SPARE_CI_CHECK) > $(SPARE_CI)/$$fault.check.log 2>&1; then \
	    echo "FAIL spare-check-faults: the spare check passed with $$fault"; exit 1; fi; \
	  grep -m 3 "^FAIL spare check" $(SPARE_CI)/$$fault.check.log || { \
	    echo "FAIL spare-check-faults: no failing line with $$fault"; tail -n 5 $(SPARE_CI)/$$fault.check.log; exit 1; }; \
	done; echo "spare check faults caught"

# The spare-cell level's picture, with every added cell in red
.PHONY: spare-picture
spare-picture: $(SPARE_BUILD)/6_final.odb scripts/layout_picture.tcl
	PICTURE_ODB=$(SPARE_BUILD)/6_final.odb PICTURE_PNG=$(SPARE_BUILD)/reports/layout.png PICTURE_MARK=spare \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/layout_picture.tcl
	convert $(SPARE_BUILD)/reports/layout.png -colors 32 doc/images/orxeq_spare_layout.png

# METAL-ONLY REHEARSALS
# On scratch copies of the level's final database, never released. A spare flip-flop joins
# chain 12 in metal, once with its scan enable on scan_en and once left tied: the shift check
# must pass and then fail. The revision goes from 1 to 2 by two tie wires, and sign-off's
# frozen (base_layers) and equiv must pass against the revision-2 RTL and equiv fail against
# revision 1's. Each routes the changed nets on the whole die, about 15 minutes.
SPARE_REHEARSAL = build/spare_rehearsal
.PHONY: spare-rehearsals
spare-rehearsals: $(SPARE_BUILD)/6_final.odb
	@mkdir -p $(SPARE_REHEARSAL); status=0; \
	for mode in scan tied; do \
	  REHEARSAL_ODB=$(SPARE_BUILD)/6_final.odb REHEARSAL_OUT=$(SPARE_REHEARSAL)/chain_$$mode.odb \
	    CHAIN_LIST=$(SPARE_CHAINS) CHAIN_OUT=$(SPARE_REHEARSAL)/chains_$$mode.txt REHEARSAL_SE=$$mode \
	    THREADS=$(THREADS) openroad -threads $(THREADS) -no_splash -exit tests/rehearsal/spare_flop_chain.tcl \
	    > $(SPARE_REHEARSAL)/chain_$$mode.log 2>&1 || { echo "FAIL rehearsal: chain $$mode"; exit 1; }; \
	  SCAN_CHAINS=$(SPARE_REHEARSAL)/chains_$$mode.txt SCAN_WORK=$(SPARE_REHEARSAL)/shift_$$mode \
	    bash scripts/scan_shift.sh $(SPARE_REHEARSAL)/chain_$$mode.odb > $(SPARE_REHEARSAL)/shift_$$mode.log 2>&1; \
	  result=$$?; tail -n 1 $(SPARE_REHEARSAL)/shift_$$mode.log; \
	  if [ $$mode = scan ] && [ $$result -ne 0 ]; then status=1; fi; \
	  if [ $$mode = tied ] && [ $$result -eq 0 ]; then echo "FAIL rehearsal: the shift check passed with SE tied"; status=1; fi; \
	done; \
	REHEARSAL_WORK=$(SPARE_REHEARSAL) THREADS=$(THREADS) bash tests/rehearsal/revision_metal.sh || status=1; \
	exit $$status

# METAL-ONLY ECO, REVISION 2
# Revision 2 on release 1.4's final database, in metal and via layers only. The change is the
# committed list eco/orxeq_eco2.list, applied to the routed database and routed on its changed
# nets. Revision 2's sources are the spare level's with eco/orxeq_eco2.patch, and their
# synthesis serves equiv only.
ECO2_NAME = orxeq_eco2
ECO2_BUILD = build/$(ECO2_NAME)
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_LIST = eco/$(ECO2_NAME).list
ECO2_START = $(SPARE_BUILD)/6_final.odb
ECO2_THREADS ?= 8
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL_FILES=$(ECO2_BUILD)/rtl_files.txt \
	ROUTED=eco2_4_route THREADS=$(ECO2_THREADS)

.PHONY: eco2 eco2-source eco2-layout eco2-views eco2-checks eco2-commit-views eco2-faults
eco2-source: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(SPARE_SRC)/patched eco/$(ECO2_NAME).patch
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/tests $(SPARE_SRC)/flow $(SPARE_SRC)/design.json $(ECO2_SRC)
	patch -p1 -d $(ECO2_SRC) < eco/$(ECO2_NAME).patch
	sed 's#^$(SPARE_SRC)/#$(ECO2_SRC)/#' $(SPARE_BUILD)/rtl_files.txt > $(ECO2_BUILD)/rtl_files.txt
	sed -i 's#"$(SPARE_SRC)/#"$(ECO2_SRC)/#' $(ECO2_SRC)/design.json
	touch $@

eco2: spare
	$(MAKE) --no-print-directory eco2-layout

# The level's own stages, once release 1.4 is built
.PHONY: eco2-layout
eco2-layout: $(ECO2_SRC)/patched
	$(ECO2_MAKE) synth
	$(ECO2_MAKE) $(ECO2_BUILD)/6_final.gds

# The list's moves, with the incremental global route of the changed nets
$(eval $(call inputs_of,eco2_1_metal,$(ECO2_START) $(ECO2_LIST) flow/metal_eco.tcl flow/platform.tcl))
$(BUILD)/eco2_1_metal.odb: $(STAMPS)/eco2_1_metal
	$(call stage,ECO_START=$(ECO2_START) ECO_LIST=$(ECO2_LIST) ECO_OUT=eco2_1_metal $(OPENROAD) flow/metal_eco.tcl,eco2_1_metal)

# Routing starts only once equiv has passed on the changed database
$(BUILD)/eco2_1_equiv.txt: $(BUILD)/eco2_1_metal.odb $(BUILD)/1_synth.v
	signoff run signoff/$(ECO2_NAME).toml --only equiv -D stage=eco2_1_metal --out $(BUILD)/signoff_equiv \
	  > $(BUILD)/logs/eco2_1_equiv.log 2>&1; grep -E '^(PASS|FAIL)  equiv|^SIGNOFF' $(BUILD)/logs/eco2_1_equiv.log > $@.new
	@cat $@.new
	@grep -q '^PASS  equiv' $@.new || { rm $@.new; echo "equiv does not pass on eco2_1_metal"; exit 1; }
	mv $@.new $@

$(BUILD)/eco2_2_route.odb: $(BUILD)/eco2_1_equiv.txt flow/eco.tcl
	$(call eco_route,eco2_1_metal,eco2_2_route)

# The test_mode port buffer: in shift the port is free and switches, so the clock gate whose
# test enable sat on the port net moves behind the nearest of its buffers, by a list of its own
# on the routed database, and the two nets are routed again
ECO2_PORT_LIST = eco/$(ECO2_NAME)_port.list
$(eval $(call inputs_of,eco2_3_port,$(BUILD)/eco2_2_route.odb $(ECO2_PORT_LIST) flow/metal_eco.tcl flow/platform.tcl))
$(BUILD)/eco2_3_port.odb: $(STAMPS)/eco2_3_port
	$(call stage,ECO_START=$(BUILD)/eco2_2_route.odb ECO_LIST=$(ECO2_PORT_LIST) ECO_OUT=eco2_3_port \
	  $(OPENROAD) flow/metal_eco.tcl,eco2_3_port)

$(BUILD)/eco2_4_route.odb: $(BUILD)/eco2_3_port.odb flow/eco.tcl
	$(call eco_route,eco2_3_port,eco2_4_route)

# Deliberate faults of revision 2's register port, each applied to a copy of its sources, must
# fail the test written for its outcome
eco2-faults: $(ECO2_SRC)/patched
	SOURCE_DIR=$(ECO2_SRC) bash tests/faults/revision2/run.sh

# The level keeps release 1.1's scan chains, and its own simulations need the models of the
# spare and tie cells
eco2-checks: eco2
	@failed=""; \
	$(ECO2_MAKE) checks CHECK_PLACED= SCAN_CHAINS=$(START_BUILD)/reports/scan_chains.txt SHIFT_TIED_CLOCKS=$(SPARE_FLOPS) \
	  SIGNOFF_SPEF=build/signoff_eco2/parasitics/CORNER.spef FOUR_STATE_BENCH=$(ECO2_SRC)/tests/four_state/four_state_tb.sv \
	  FOUR_STATE_MODELS="$$(echo $(ECO2_SRC)/tests/unit/models/*.v)" || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco2-spare-check || failed="$$failed eco2-spare-check"; \
	$(MAKE) --no-print-directory eco2-spare-fault || failed="$$failed eco2-spare-fault"; \
	$(MAKE) --no-print-directory eco2-mask-list || failed="$$failed eco2-mask-list"; \
	if [ -n "$$failed" ]; then echo "revision 2 checks failed:$$failed"; exit 1; fi; \
	echo "revision 2 checks passed"

# VIEWS, MAP AND MASK LIST
eco2-views: eco2
	$(ECO2_MAKE) views
	$(MAKE) --no-print-directory eco2-map eco2-mask-list

eco2-commit-views: eco2-views
	$(ECO2_MAKE) commit-views COMMIT_DIR=views/$(ECO2_NAME)
	cp $(ECO2_BUILD)/views/spare_map.txt $(ECO2_BUILD)/views/mask_list.txt views/$(ECO2_NAME)/

# SPARE CHECK AND MAP OF REVISION 2
ECO2_REVISION = 2
ECO2_SPARE_CHECK = CHECK_CLUSTERS=$(SPARE_CLUSTERS) CHAIN_LIST=$(SPARE_CHAINS) CHECK_ECO_LIST=$(ECO2_LIST) $(SPARE_CHECK)
.PHONY: eco2-spare-check eco2-map eco2-spare-fault
eco2-spare-check:
	CHECK_ODB=$(ECO2_BUILD)/6_final.odb CHECK_REVISION=$(ECO2_REVISION) $(ECO2_SPARE_CHECK)

eco2-map: $(ECO2_BUILD)/views/spare_map.txt
$(ECO2_BUILD)/views/spare_map.txt: $(ECO2_BUILD)/6_final.odb $(SPARE_CLUSTERS) $(ECO2_LIST) scripts/spare_map.tcl
	@mkdir -p $(@D)
	MAP_ODB=$(ECO2_BUILD)/6_final.odb MAP_FILE=$@ MAP_CLUSTERS=$(SPARE_CLUSTERS) MAP_ECO_LIST=$(ECO2_LIST) \
	  MAP_REVISION=$(ECO2_REVISION) openroad -threads 1 -no_splash -exit scripts/spare_map.tcl

# The check must fail on the level's database with revision 1 expected, and on a copy with a
# spare output given a load that the list does not name
eco2-spare-fault: $(ECO2_BUILD)/6_final.odb
	@mkdir -p $(ECO2_BUILD)/faults
	@if CHECK_ODB=$(ECO2_BUILD)/6_final.odb CHECK_REVISION=1 $(ECO2_SPARE_CHECK) > $(ECO2_BUILD)/faults/revision_1.log 2>&1; then \
	  echo "FAIL eco2-spare-fault: the spare check passed with revision 1 expected"; exit 1; fi; \
	grep -m 1 "^FAIL spare check: the ties give revision 2, not 1" $(ECO2_BUILD)/faults/revision_1.log || { \
	  echo "FAIL eco2-spare-fault: no failing line on the revision"; tail -n 5 $(ECO2_BUILD)/faults/revision_1.log; exit 1; }
	cp $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/faults/spare_unlisted_load.odb
	FAULT_ODB=$(ECO2_BUILD)/faults/spare_unlisted_load.odb openroad -threads 1 -no_splash -exit tests/faults/spare_unlisted_load.tcl \
	  > $(ECO2_BUILD)/faults/spare_unlisted_load_build.log 2>&1
	@if CHECK_ODB=$(ECO2_BUILD)/faults/spare_unlisted_load.odb CHECK_REVISION=$(ECO2_REVISION) $(ECO2_SPARE_CHECK) \
	    > $(ECO2_BUILD)/faults/spare_unlisted_load.log 2>&1; then \
	  echo "FAIL eco2-spare-fault: the spare check passed with spare_unlisted_load"; exit 1; fi; \
	grep -m 3 "^FAIL spare check: .*does not name spare.c20.u_buf" $(ECO2_BUILD)/faults/spare_unlisted_load.log || { \
	  echo "FAIL eco2-spare-fault: no failing line naming spare.c20.u_buf"; tail -n 5 $(ECO2_BUILD)/faults/spare_unlisted_load.log; exit 1; }

# SLACK OF THE NEW LOADS
# Every endpoint in the fan-out of a net that the list moves a pin onto, timed on release 1.4's
# and on the level's final database: setup and hold at SS and at FF, one corner a session. The
# functional constraints time these paths; in shift every register takes its scan input.
ECO2_SLACK = $(ECO2_BUILD)/reports/load_slack
LOAD_SLACK_RUNS = $(foreach db,before after,$(foreach corner,slow fast,$(db)_$(corner)_func))
.PHONY: eco2-load-slack
eco2-load-slack: $(ECO2_BUILD)/reports/load_slack.rst
$(ECO2_SLACK)/after_%.txt: $(ECO2_BUILD)/6_final.odb $(ECO2_LIST) scripts/load_slack.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow FLOW_CORNERS=$(word 1,$(subst _, ,$*)) SDC_FILE=constraints/func.sdc \
	  SLACK_ODB=$(ECO2_BUILD)/6_final.odb SLACK_SPEF=$(ECO2_BUILD)/6_final.spef SLACK_LIST=$(ECO2_LIST) SLACK_FILE=$@ \
	  openroad -threads 1 -no_splash -exit scripts/load_slack.tcl > $(ECO2_SLACK)/after_$*.log 2>&1 \
	  || { tail -n 5 $(ECO2_SLACK)/after_$*.log; exit 1; }
$(ECO2_SLACK)/before_%.txt: $(ECO2_SLACK)/after_%.txt $(SPARE_BUILD)/6_final.odb scripts/load_slack.tcl
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow FLOW_CORNERS=$(word 1,$(subst _, ,$*)) SDC_FILE=constraints/func.sdc \
	  SLACK_ODB=$(SPARE_BUILD)/6_final.odb SLACK_SPEF=$(SPARE_BUILD)/6_final.spef SLACK_ENDPOINTS=$< SLACK_FILE=$@ \
	  openroad -threads 1 -no_splash -exit scripts/load_slack.tcl > $(ECO2_SLACK)/before_$*.log 2>&1 \
	  || { tail -n 5 $(ECO2_SLACK)/before_$*.log; exit 1; }
$(ECO2_BUILD)/reports/load_slack.rst: $(addprefix $(ECO2_SLACK)/,$(addsuffix .txt,$(LOAD_SLACK_RUNS))) scripts/load_slack_table.py
	python3 scripts/load_slack_table.py $(ECO2_SLACK) > $@
	cat $@

# MASK LIST OF REVISION 2
# Every GDS layer in which the level differs from release 1.4, both flattened and compared by
# XOR. A base layer that differs, or a layer that the platform does not name, fails the list.
# The target always runs, so that a failing list keeps its table.
.PHONY: eco2-mask-list eco2-mask-fault
eco2-mask-list: $(SPARE_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.gds
	@mkdir -p $(ECO2_BUILD)/views
	python3 scripts/mask_list.py --threads $(THREADS) $^ $(ECO2_BUILD)/views/mask_list.txt

# The list must pass on a layout against itself and fail on a copy with one inverter moved by
# a site. The layout is release 1.1's scan-stitched placement, which CI builds, streamed to GDS.
MASK_CI = build/mask_ci
eco2-mask-fault: $(START_BUILD)/5_1_scan.odb
	@mkdir -p $(MASK_CI)
	echo "read_db $<; write_def $(MASK_CI)/placed.def" | openroad -threads 1 -no_splash -exit /dev/stdin \
	  > $(MASK_CI)/def.log 2>&1
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(MASK_CI)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(MASK_CI)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=orxeq -rd in_def=$(MASK_CI)/placed.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(MASK_CI)/placed.gds -rd tech_file=$(MASK_CI)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(MASK_CI)/gds.log 2>&1
	python3 scripts/mask_list.py --threads $(THREADS) $(MASK_CI)/placed.gds $(MASK_CI)/placed.gds $(MASK_CI)/same.txt \
	  > $(MASK_CI)/same.log 2>&1 || { tail -n 5 $(MASK_CI)/same.log; exit 1; }
	python3 tests/faults/mask_cell_moved.py $(MASK_CI)/placed.gds $(MASK_CI)/mask_cell_moved.gds
	@if python3 scripts/mask_list.py --threads $(THREADS) $(MASK_CI)/placed.gds $(MASK_CI)/mask_cell_moved.gds \
	    $(MASK_CI)/mask_cell_moved.txt > $(MASK_CI)/mask_cell_moved.log 2>&1; then \
	  echo "FAIL eco2-mask-fault: the mask list passed with mask_cell_moved"; exit 1; fi; \
	grep -m 1 "^FAIL mask list: .*base layers differ: .*Active drawing" $(MASK_CI)/mask_cell_moved.log || { \
	  echo "FAIL eco2-mask-fault: no failing line naming the active layer"; tail -n 5 $(MASK_CI)/mask_cell_moved.log; exit 1; }
	@echo "mask list fault caught"

# The list's changed nets in red and the cells whose pins it moves in yellow, on the level's
# final database
.PHONY: eco2-picture
eco2-picture: $(ECO2_BUILD)/6_final.odb scripts/eco_picture.tcl
	PICTURE_ODB=$(ECO2_BUILD)/6_final.odb PICTURE_LIST=$(ECO2_LIST) PICTURE_PNG=$(ECO2_BUILD)/reports/changes.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/eco_picture.tcl
	convert $(ECO2_BUILD)/reports/changes.png -colors 32 doc/images/orxeq_eco2_changes.png

# The test_mode port move of the level's routed database: the nets that gained a pin red, the
# gate whose pin moved yellow
.PHONY: eco2-port-picture
eco2-port-picture: $(ECO2_BUILD)/6_final.odb scripts/eco_picture.tcl $(ECO2_PORT_LIST)
	@mkdir -p $(ECO2_BUILD)/reports
	PICTURE_ODB=$(ECO2_BUILD)/6_final.odb PICTURE_LIST=$(ECO2_PORT_LIST) PICTURE_PNG=$(ECO2_BUILD)/reports/port.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/eco_picture.tcl
	convert $(ECO2_BUILD)/reports/port.png -colors 32 doc/images/orxeq_eco2_port.png

# The nets of release 1.4's final netlist that carry the set term's parts, found by function,
# and the list's moved input checked against revision 2's term
.PHONY: eco2-find
eco2-find: $(SPARE_BUILD)/6_final.v $(ECO2_LIST) scripts/find_nets.py
	@mkdir -p $(ECO2_BUILD)/reports
	python3 scripts/find_nets.py $(SPARE_BUILD)/6_final.v $(ECO2_LIST) $(ECO_LIBERTY) | tee $(ECO2_BUILD)/reports/eco2_nets.txt
