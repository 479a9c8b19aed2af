FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
FFT_WIDTH ?= 11

# committed files whose content a build has seen get that build's dates back,
# so a new checkout rebuilds only the stages whose inputs changed
KEEP_DATES := $(shell $(PYTHON_EXE) scripts/keep_dates.py)

PLATFORM_DIR := build/platform/asap7_m7
FLOW_DIR ?= build/flow
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/chest/base

# the platform sets DONT_USE_CELLS itself, so the addition goes on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
STAGE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(FLOW_DIR) NETLIST=$(FLOW_DIR)/1_synth.v RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	SDC_FILE=flow/constraints/chest_func.sdc SHIFT_SDC_FILE=flow/constraints/chest_shift.sdc REPORTS=$(REPORT_DIR) \
	PINS_DEF=signoff/chest_frozen.def
STAGE_SCRIPTS := flow/scripts/libraries.tcl $(PLATFORM_DIR)/derived

.PHONY: ci platform synth floorplan scan pdn place timing image check-floorplan \
	check-floorplan-cases check-gds check-gds-cases clean-flow scan-stitch cts grt grt-image drt \
	fill eco final gds final-shift views final-image unit-image signoff

# platform cut at M7
platform: $(PLATFORM_DIR)/derived

$(PLATFORM_DIR)/derived: flow/platform/derive.tcl
	tclsh flow/platform/derive.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@

# synthesis
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(PLATFORM_DIR)/derived flow/config.mk flow/constraints/chest_func.sdc $(wildcard rtl/*.v)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -rf $(ORFS_DIR)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_DIR) \
		NUM_CORES=$(NUM_CORES) FFT_WIDTH=$(FFT_WIDTH) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		synth > $(LOG_DIR)/1_synth.log 2>&1 || (tail -30 $(LOG_DIR)/1_synth.log; false)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/chest/base/synth_stat.txt $(REPORT_DIR)/1_synth_stat.txt
	@grep -m1 -i "cells" $(REPORT_DIR)/1_synth_stat.txt

# own stages, each from the previous database
define stage
$(FLOW_DIR)/$(1).odb: $(2) flow/scripts/$(3).tcl $(STAGE_SCRIPTS)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(STAGE_ENV) $(OPENROAD) flow/scripts/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; false)
endef

# from the tree on, both corners are loaded
CORNER_SCRIPTS := flow/scripts/corners.tcl flow/scripts/stage_summary.tcl

$(eval $(call stage,2_1_floorplan,$(FLOW_DIR)/1_synth.v flow/constraints/chest_func.sdc signoff/chest_frozen.def,floorplan))
$(eval $(call stage,2_2_scan,$(FLOW_DIR)/2_1_floorplan.odb,scan))
$(eval $(call stage,2_3_pdn,$(FLOW_DIR)/2_2_scan.odb,pdn))
$(eval $(call stage,3_place,$(FLOW_DIR)/2_3_pdn.odb flow/constraints/chest_func.sdc,place))

# the spare cells: placed by the placement stage, padded apart and kept by the later ones
$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/4_1_scan_stitch.odb $(FLOW_DIR)/4_2_cts.odb: flow/scripts/spares.tcl

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb

$(eval $(call stage,4_1_scan_stitch,$(FLOW_DIR)/3_place.odb,scan_stitch))
$(eval $(call stage,4_2_cts,$(FLOW_DIR)/4_1_scan_stitch.odb flow/constraints/chest_func.sdc $(CORNER_SCRIPTS),cts))
$(eval $(call stage,5_1_grt,$(FLOW_DIR)/4_2_cts.odb flow/constraints/chest_func.sdc $(CORNER_SCRIPTS) flow/scripts/routing_layers.tcl,grt))
$(eval $(call stage,5_2_drt,$(FLOW_DIR)/5_1_grt.odb,drt))

$(eval $(call stage,5_3_fill,$(FLOW_DIR)/5_2_drt.odb,fill))
# the ECO on the routed database: repair against extracted wires in func,
# hold repair in shift, routing again, then a last local repair
$(FLOW_DIR)/6_1_eco_before.spef: $(FLOW_DIR)/5_3_fill.odb flow/scripts/extract_db.tcl flow/scripts/extract.tcl
	$(STAGE_ENV) EXTRACT_INPUT=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/scripts/extract_db.tcl > $(LOG_DIR)/6_1_eco_extract.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/6_1_eco_extract.log; false)
$(eval $(call stage,6_1_eco,$(FLOW_DIR)/5_3_fill.odb $(FLOW_DIR)/6_1_eco_before.spef flow/constraints/chest_func.sdc $(CORNER_SCRIPTS) flow/scripts/eco_common.tcl,eco))
$(eval $(call stage,6_2_eco_shift,$(FLOW_DIR)/6_1_eco.odb flow/constraints/chest_shift.sdc $(CORNER_SCRIPTS) flow/scripts/eco_common.tcl,eco_shift))
# routing of the changed nets, again from the shift stage's database when a
# pin has no access point (route_attempts.sh)
$(FLOW_DIR)/6_3_eco_route.odb: $(FLOW_DIR)/6_2_eco_shift.odb $(FLOW_DIR)/5_3_fill.odb flow/scripts/eco_route.tcl \
		flow/scripts/routing_layers.tcl flow/scripts/neighbours.tcl flow/scripts/route_attempts.sh $(STAGE_SCRIPTS)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(STAGE_ENV) ROUTE_BLOCKED=$(FLOW_DIR)/6_3_eco_route.blocked bash flow/scripts/route_attempts.sh \
		$(FLOW_DIR)/6_3_eco_route.blocked $(LOG_DIR)/6_3_eco $(OPENROAD) flow/scripts/eco_route.tcl \
		> $(LOG_DIR)/6_3_eco_route.log 2>&1 || (tail -30 $(LOG_DIR)/6_3_eco_route.log; false)
	@cat $(LOG_DIR)/6_3_eco_route.log
$(FLOW_DIR)/6_4_eco_fix.odb: $(FLOW_DIR)/6_3_eco_route.odb flow/scripts/eco_fix.sh flow/scripts/eco_fix.tcl \
		flow/scripts/eco_fix_route.tcl flow/scripts/eco_common.tcl flow/scripts/neighbours.tcl flow/scripts/route_attempts.sh flow/constraints/chest_func.sdc $(CORNER_SCRIPTS) flow/scripts/extract.tcl \
		flow/scripts/routing_layers.tcl $(STAGE_SCRIPTS)
	$(STAGE_ENV) LOG_DIR=$(LOG_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/eco_fix.sh > $(LOG_DIR)/6_4_eco_fix.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/6_4_eco_fix.log; false)
	@cat $(LOG_DIR)/6_4_eco_fix.log
$(eval $(call stage,6_final,$(FLOW_DIR)/6_4_eco_fix.odb flow/constraints/chest_func.sdc $(CORNER_SCRIPTS) flow/scripts/extract.tcl,final))

fill: $(FLOW_DIR)/5_3_fill.odb
eco: $(FLOW_DIR)/6_4_eco_fix.odb
final: $(FLOW_DIR)/6_final.odb

# GDS through the derived layer map; the macros have no GDS in the kit
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/scripts/gds.py
	$(PYTHON_EXE) flow/scripts/gds.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final_part.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEFS) --cells $(CELL_GDS) > $(LOG_DIR)/6_final_gds.log 2>&1 || (tail -30 $(LOG_DIR)/6_final_gds.log; false)
	mv $(FLOW_DIR)/6_final_part.gds $@
	@tail -1 $(LOG_DIR)/6_final_gds.log

# shift-mode timing of the final design, from its extracted parasitics
final-shift: $(FLOW_DIR)/6_final.odb
	$(STAGE_ENV) MODE=shift SDC_FILE=flow/constraints/chest_shift.sdc $(OPENROAD) flow/scripts/final_mode.tcl \
		> $(LOG_DIR)/6_final_shift.log 2>&1 || (tail -30 $(LOG_DIR)/6_final_shift.log; false)

# hand-off views for the SoC top: GDS, LEF abstract, Liberty for each corner
# (each written in a session with that corner alone), netlist, SPEF for each
# corner and the SDC of each mode
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
VIEWS := $(addprefix $(VIEW_DIR)/,chest.gds chest.lef chest.v chest_func.sdc chest_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),chest_$(corner).lib chest_$(corner).spef))

views: $(VIEWS)

$(VIEW_DIR)/chest.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/chest.v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/6_final.v $@

# the kit has one set of extraction rules, so every corner gets the same
# extracted parasitics
$(VIEW_DIR)/chest_%.spef: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/6_final.spef $@

$(VIEW_DIR)/chest_%.lib: $(FLOW_DIR)/6_final.odb flow/scripts/views.tcl flow/constraints/chest_func.sdc
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(STAGE_ENV) VIEW=timing CORNER=$* VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/scripts/views.tcl \
		> $(LOG_DIR)/views_$*.log 2>&1 || (tail -30 $(LOG_DIR)/views_$*.log; false)

$(VIEW_DIR)/chest_%.sdc: $(FLOW_DIR)/6_final.odb flow/scripts/views.tcl flow/constraints/chest_%.sdc
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(STAGE_ENV) VIEW=constraints MODE=$* CORNER=ss SDC_FILE=flow/constraints/chest_$*.sdc VIEW_DIR=$(VIEW_DIR) \
		$(OPENROAD) flow/scripts/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || (tail -30 $(LOG_DIR)/views_$*.log; false)

# the tool's abstract, then the keep-out on the cut layers too and the supply
# pins on the feed points that sign-off names
$(VIEW_DIR)/chest.lef: $(FLOW_DIR)/6_final.odb flow/scripts/views.tcl flow/scripts/abstract_lef.py signoff/chest.toml
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(STAGE_ENV) VIEW=abstract CORNER=ss VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/scripts/views.tcl \
		> $(LOG_DIR)/views_abstract.log 2>&1 || (tail -30 $(LOG_DIR)/views_abstract.log; false)
	$(PYTHON_EXE) flow/scripts/abstract_lef.py $(FLOW_DIR)/6_final_abstract.lef $@ \
		--keepout $(FLOW_DIR)/6_final_keepout.txt --sources signoff/chest.toml

# picture of the routed design
final-image: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_DIR)/6_final.def $(REPORT_DIR)/6_final.png --width 800 --layers "20/0 30/0 40/0 50/0 60/0 70/0" \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) > $(LOG_DIR)/6_final_image.log 2>&1

# the routed design with cells coloured by unit, for the README
unit-image: $(FLOW_DIR)/6_final.odb
	openroad -python -exit flow/scripts/unit_image.py $(FLOW_DIR)/6_final.odb $(REPORT_DIR)/6_final_units.png \
		> $(LOG_DIR)/6_final_units_image.log 2>&1 || (tail -30 $(LOG_DIR)/6_final_units_image.log; false)

# the whole sign-off of the level and the project's own checks, from the
# checkout to GDS; runs outside CI. RECORD=1 renews runs/signoff.csv,
# RELEASE=1 applies the release bars.
NPROC := $(shell nproc)
SIGNOFF_CORES := $(shell n=$$(( $(NPROC) - 1 )); [ $$n -ge 1 ] && echo $$n || echo 1)

signoff: platform synth floorplan scan pdn place scan-stitch cts grt drt fill eco final gds views final-shift unit-image
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh

scan-stitch: $(FLOW_DIR)/4_1_scan_stitch.odb
cts: $(FLOW_DIR)/4_2_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
drt: $(FLOW_DIR)/5_2_drt.odb

# congestion map of the global route, from a session with the GUI
grt-image: $(FLOW_DIR)/5_1_grt.odb
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) \
		flow/scripts/grt_image.tcl > $(LOG_DIR)/5_1_grt_image.log 2>&1 || (tail -30 $(LOG_DIR)/5_1_grt_image.log; false)
	$(PYTHON_EXE) flow/scripts/heatmap.py $(REPORT_DIR)/5_1_grt_congestion.csv $(REPORT_DIR)/5_1_grt_congestion.png

# timing at placement, slow corner
timing: $(FLOW_DIR)/3_place.odb
	$(STAGE_ENV) MODE=func $(OPENROAD) flow/scripts/report_timing.tcl > $(LOG_DIR)/3_timing_func.log 2>&1 || (tail -30 $(LOG_DIR)/3_timing_func.log; false)
	$(STAGE_ENV) MODE=shift SDC_FILE=flow/constraints/chest_shift.sdc $(OPENROAD) flow/scripts/report_timing.tcl > $(LOG_DIR)/3_timing_shift.log 2>&1 || (tail -30 $(LOG_DIR)/3_timing_shift.log; false)
	@cat $(REPORT_DIR)/3_place_timing_func.summary $(REPORT_DIR)/3_place_timing_shift.summary

# placement picture
LEFS = $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*L_1x_*.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef))

image: $(FLOW_DIR)/3_place.odb
	echo 'read_db $(FLOW_DIR)/3_place.odb; write_def $(FLOW_DIR)/3_place.def' | openroad -no_init -exit > /dev/null
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_DIR)/3_place.def $(REPORT_DIR)/3_place.png \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) > $(LOG_DIR)/3_place_image.log 2>&1
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_DIR)/3_place.def $(REPORT_DIR)/3_place_cells.png --layers 235/0 \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) >> $(LOG_DIR)/3_place_image.log 2>&1

# floorplan and scan targets on the placed and stitched database
check-floorplan: $(FLOW_DIR)/4_1_scan_stitch.odb
	ODB=$(FLOW_DIR)/4_1_scan_stitch.odb CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# each planted fault must be reported; a crash or a bare exit code is no catch
check-floorplan-cases: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/tests
	GOOD=$(FLOW_DIR)/3_place.odb BAD=$(FLOW_DIR)/tests/broken_floorplan.odb \
		openroad -no_init -exit tests/cases/floorplan/break_floorplan.tcl
	! ODB=$(FLOW_DIR)/tests/broken_floorplan.odb CONFIG=flow/config.mk \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/broken_floorplan.log
	grep -q "instance TAP.* (TAPCELL" $(FLOW_DIR)/tests/broken_floorplan.log
	grep -q "wire of .* at" $(FLOW_DIR)/tests/broken_floorplan.log
	grep -q "tone_valid not on the west edge" $(FLOW_DIR)/tests/broken_floorplan.log
	grep -q "u_bank_x_hi.u_macro is R180" $(FLOW_DIR)/tests/broken_floorplan.log
	grep -q "spare spare_g[0-9]*_flop SE is on scan_en" $(FLOW_DIR)/tests/broken_floorplan.log
	@echo "check-floorplan-cases: every planted fault reported"

# no shape above M7 and none in the keep-out
GDS ?= $(FLOW_DIR)/6_final.gds
check-gds:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(GDS)

check-gds-cases:
	$(PYTHON_EXE) tests/cases/gds_layers/make_cases.py $(FLOW_DIR)/tests/gds_layers
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/tests/gds_layers/clean.gds
	! $(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/tests/gds_layers/m8_strap.gds > $(FLOW_DIR)/tests/m8_strap.log
	grep -q "FAIL 1 shapes on M8" $(FLOW_DIR)/tests/m8_strap.log
	! $(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/tests/gds_layers/m2_in_keepout.gds > $(FLOW_DIR)/tests/m2_in_keepout.log
	grep -q "FAIL 1 shapes of 20/0 inside the keep-out" $(FLOW_DIR)/tests/m2_in_keepout.log
	@echo "check-gds-cases: clean layout passed, both planted faults reported"

.PHONY: check-lef check-lef-cases

# the abstract: nothing above M7, the keep-out obstructed on M1 to M7, signal
# pins on their sides, VDD and VSS on M7
LEF ?= $(VIEW_DIR)/chest.lef
check-lef:
	$(PYTHON_EXE) scripts/check_lef.py $(LEF)

# each planted fault must be reported by name; a crash or a bare exit code is no catch
LEF_CASES := $(FLOW_DIR)/tests/lef
check-lef-cases:
	$(PYTHON_EXE) tests/cases/lef/make_cases.py $(LEF_CASES)
	$(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/good.lef
	! $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/vdd_on_m8.lef > $(LEF_CASES)/vdd_on_m8.log
	grep -q "FAIL layer M8 above M7 in pin VDD" $(LEF_CASES)/vdd_on_m8.log
	! $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/v3_open.lef > $(LEF_CASES)/v3_open.log
	grep -q "FAIL no OBS on V3 covers the keep-out" $(LEF_CASES)/v3_open.log
	! $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/est_valid_west.lef > $(LEF_CASES)/est_valid_west.log
	grep -q "FAIL pin est_valid on the west edge, not east" $(LEF_CASES)/est_valid_west.log
	! $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/no_vss.lef > $(LEF_CASES)/no_vss.log
	grep -q "FAIL no supply pin VSS" $(LEF_CASES)/no_vss.log
	! $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASES)/vdd_on_m6.lef > $(LEF_CASES)/vdd_on_m6.log
	grep -q "FAIL supply pin VDD has no port on M7" $(LEF_CASES)/vdd_on_m6.log
	@echo "check-lef-cases: good abstract passed, every planted fault reported"

.PHONY: check-cancel-constants check-cancel-constants-fails

# the cancellation's fixed top bits, proved at every width; each planted fault must be reported
check-cancel-constants:
	bash scripts/prove_cancel_constants.sh

check-cancel-constants-fails:
	@mkdir -p build/cancel_constants
	! bash scripts/prove_cancel_constants.sh --fault tests/cases/cancel_constants/bias_short.patch \
		> build/cancel_constants/bias_short.log
	grep -q "cancel_constants width 11 FAIL" build/cancel_constants/bias_short.log
	! bash scripts/prove_cancel_constants.sh --fault tests/cases/cancel_constants/sum_top_width_13.patch \
		> build/cancel_constants/sum_top_width_13.log
	grep -q "cancel_constants width 13 FAIL" build/cancel_constants/sum_top_width_13.log
	@echo "check-cancel-constants-fails: both planted faults reported"

.PHONY: prove-survivors prove-survivors-fails prove-read-first

# survivors of the mutation check, each checked for equivalence with the RTL
# in a miter of its scope (mutants 7 and 20 of the draw over revision 1's RTL,
# and mutant 27 of release 1.1's); each counterpart, an observable mutant of
# the same register, must end in a counterexample
prove-survivors:
	bash scripts/prove_survivors.sh clear_bits_one fetch_valid_reset_one out_token_reset_one

prove-survivors-fails:
	@mkdir -p build/survivors
	! bash scripts/prove_survivors.sh clear_bits_zero > build/survivors/clear_bits_zero.log
	grep -q "survivor clear_bits_zero FAIL counterexample in" build/survivors/clear_bits_zero.log
	! bash scripts/prove_survivors.sh fetch_valid_set_by_reset > build/survivors/fetch_valid_set_by_reset.log
	grep -q "survivor fetch_valid_set_by_reset FAIL counterexample in" build/survivors/fetch_valid_set_by_reset.log
	! bash scripts/prove_survivors.sh out_token_set_by_reset > build/survivors/out_token_set_by_reset.log
	grep -q "survivor out_token_set_by_reset FAIL counterexample in" build/survivors/out_token_set_by_reset.log
	@echo "prove-survivors-fails: every counterpart ends in a counterexample"

# read_first stuck at 1 needs the engine in its scope and has not been decided
# within the time limit, nor has its stuck-at-0 counterpart; both stay here as
# misses
prove-read-first:
	@mkdir -p build/survivors
	bash scripts/prove_survivors.sh read_first_one
	! bash scripts/prove_survivors.sh read_first_zero > build/survivors/read_first_zero.log
	grep -q "survivor read_first_zero FAIL counterexample in" build/survivors/read_first_zero.log

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration, as .ci/run calls it
ci:
	bash scripts/ci.sh

.PHONY: check-reset-x check-reset-x-fails

# no control output unknown after either reset, in four-state simulation
check-reset-x:
	bash scripts/check_reset_x.sh

# the planted fault must be reported by name; a crash or a bare exit code is no catch
check-reset-x-fails:
	@mkdir -p build/reset_x
	! bash scripts/check_reset_x.sh --fault tests/cases/reset_x/est_valid_not_reset.patch > build/reset_x/fault.log 2>&1
	grep -q "^unknown est_valid = x" build/reset_x/fault.log
	grep -q "^reset_x FAIL" build/reset_x/fault.log
	@echo "check-reset-x-fails: the planted fault was reported"

.PHONY: bench-fails

# the testbench on planted faults of the RTL, each of which a listed run must
# catch with the listed check while every run passes on the unchanged RTL
bench-fails:
	bash scripts/bench_fails.sh

.PHONY: check-vt-share check-vt-share-fails

# SLVT share of the placed cells
check-vt-share: $(FLOW_DIR)/3_place.odb
	ODB=$(FLOW_DIR)/3_place.odb openroad -no_init -exit scripts/check_vt_share.tcl

# a copy with every cell swapped to SLVT must fail with its message
check-vt-share-fails: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/tests
	GOOD=$(FLOW_DIR)/3_place.odb BAD=$(FLOW_DIR)/tests/slvt_heavy.odb \
		openroad -no_init -exit tests/cases/vt_share/make_slvt_heavy.tcl > $(FLOW_DIR)/tests/vt_share.log 2>&1
	! ODB=$(FLOW_DIR)/tests/slvt_heavy.odb openroad -no_init -exit scripts/check_vt_share.tcl >> $(FLOW_DIR)/tests/vt_share.log 2>&1
	grep -q "^vt_share: FAIL SLVT" $(FLOW_DIR)/tests/vt_share.log
	@echo "check-vt-share-fails: the planted fault was reported"

.PHONY: check-scan-shift check-scan-shift-fails

# every chain shifted through in simulation of the stitched netlist
check-scan-shift: $(FLOW_DIR)/4_1_scan_stitch.odb
	ODB=$(FLOW_DIR)/4_1_scan_stitch.odb bash scripts/check_scan_shift.sh

# the planted faults must be reported by name; a crash or a bare exit code is no catch
check-scan-shift-fails: $(FLOW_DIR)/4_1_scan_stitch.odb
	@mkdir -p build/scan_shift
	GOOD=$(FLOW_DIR)/4_1_scan_stitch.odb BAD=build/scan_shift/broken_chains.odb \
		openroad -no_init -exit tests/cases/scan_shift/break_chain.tcl > build/scan_shift/broken_chains.log 2>&1
	! ODB=build/scan_shift/broken_chains.odb bash scripts/check_scan_shift.sh >> build/scan_shift/broken_chains.log 2>&1
	grep -q "^trace: chains unbalanced, [0-9]* to [0-9]* flops" build/scan_shift/broken_chains.log
	grep -q "^trace: 2 scan flops on no chain" build/scan_shift/broken_chains.log
	grep -q "^chain 6: [0-9]* of [0-9]* bits wrong" build/scan_shift/broken_chains.log
	grep -q "^scan_shift FAIL" build/scan_shift/broken_chains.log
	@echo "check-scan-shift-fails: both planted faults were reported"

# a functional ECO on release 1.2's final database: ECO_RTL names a folder
# with the whole fixed RTL and ECO_CHANGED the file of the registers whose
# next state it changes. Release 1.1's ECO on release 1.0 was made with these
# stages (commit ac0b6ab).
ECO_DIR := build/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_ORFS := $(ECO_FLOW)/orfs
ECO_RTL ?=
ECO_CHANGED ?=

.PHONY: eco-synth

# synthesis follows the fixed RTL's content, not its dates
ifneq ($(ECO_RTL),)
ECO_DIGEST := $(shell mkdir -p $(ECO_DIR); digest=$$(cat $(ECO_RTL)/*.v | sha1sum | cut -d' ' -f1); \
	[ "$$(cat $(ECO_DIR)/rtl.sha1 2>/dev/null)" = "$$digest" ] || echo "$$digest" > $(ECO_DIR)/rtl.sha1)
endif

$(ECO_DIR)/rtl.sha1:
	@echo "eco: ECO_RTL names the folder of the fixed RTL and ECO_CHANGED its changed registers"; false

eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/1_synth.v: $(ECO_DIR)/rtl.sha1 $(PLATFORM_DIR)/derived flow/config.mk flow/constraints/chest_func.sdc
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_ORFS) \
		VERILOG_FILES="$$(ls $(abspath $(ECO_RTL))/*.v | sort | tr '\n' ' ')" \
		NUM_CORES=$(NUM_CORES) FFT_WIDTH=$(FFT_WIDTH) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		synth > $(ECO_LOGS)/1_synth.log 2>&1 || (tail -30 $(ECO_LOGS)/1_synth.log; false)
	cp $(ECO_ORFS)/results/asap7/chest/base/1_2_yosys.v $@
	cp $(ECO_ORFS)/reports/asap7/chest/base/synth_stat.txt $(ECO_REPORTS)/1_synth_stat.txt
	@grep -m1 -i "cells" $(ECO_REPORTS)/1_synth_stat.txt

# the ECO's layout, each stage from the one before; the release's final
# database is the start
ECO_ENV := $(STAGE_ENV) RESULTS=$(FLOW_DIR) REPORTS=$(ECO_REPORTS) ECO_RESULTS=$(ECO_FLOW) ECO_REPORTS=$(ECO_REPORTS)
ECO_SCRIPTS := $(STAGE_SCRIPTS) flow/scripts/libraries.tcl

define eco_stage
$(ECO_FLOW)/$(1).odb: $(2) flow/eco/$(3).tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(4) $(OPENROAD) flow/eco/$(3).tcl > $(ECO_LOGS)/$(1).log 2>&1 || (tail -30 $(ECO_LOGS)/$(1).log; false)
	@grep -h "^[a-z_]*: " $(ECO_LOGS)/$(1).log | tail -25
endef

$(eval $(call eco_stage,e0_synth,$(ECO_FLOW)/1_synth.v,link_synth,ECO_NETLIST=$(ECO_FLOW)/1_synth.v))
$(eval $(call eco_stage,e1_cones,$(ECO_FLOW)/e0_synth.odb $(FLOW_DIR)/6_final.odb $(ECO_CHANGED),cones,ECO_CHANGED=$(ECO_CHANGED)))
$(eval $(call eco_stage,e2_scan,$(ECO_FLOW)/e1_cones.odb,scan))
$(eval $(call eco_stage,e3_place,$(ECO_FLOW)/e2_scan.odb flow/constraints/chest_func.sdc,place))

# routing of the changed nets and their neighbours, again from the placed
# database when a pin has no access point (route_attempts.sh)
$(ECO_FLOW)/e4_route.odb: $(ECO_FLOW)/e3_place.odb $(FLOW_DIR)/6_final.odb flow/eco/route.tcl flow/scripts/routing_layers.tcl \
		flow/scripts/neighbours.tcl flow/scripts/route_attempts.sh $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) ROUTE_BLOCKED=$(ECO_FLOW)/e4_route.blocked bash flow/scripts/route_attempts.sh \
		$(ECO_FLOW)/e4_route.blocked $(ECO_LOGS)/e4 $(OPENROAD) flow/eco/route.tcl \
		> $(ECO_LOGS)/e4_route.log 2>&1 || (tail -30 $(ECO_LOGS)/e4_route.log; false)
	@cat $(ECO_LOGS)/e4_route.log; grep -h "^route: " $(ECO_LOGS)/e4_route*.log

$(eval $(call eco_stage,e5_fill,$(ECO_FLOW)/e4_route.odb,fill))

# timing repair on the extracted wires, buffers only (flow/eco/repair.sh)
$(ECO_FLOW)/e6_repair.odb: $(ECO_FLOW)/e5_fill.odb flow/eco/repair.sh flow/scripts/eco_fix.tcl flow/scripts/eco_fix_route.tcl \
		flow/scripts/eco_common.tcl flow/scripts/neighbours.tcl flow/scripts/route_attempts.sh flow/constraints/chest_func.sdc \
		flow/constraints/chest_shift.sdc $(CORNER_SCRIPTS) flow/scripts/extract.tcl flow/scripts/routing_layers.tcl $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_LOGS=$(ECO_LOGS) OPENROAD="$(OPENROAD)" bash flow/eco/repair.sh > $(ECO_LOGS)/e6_repair.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/e6_repair.log; false)
	@cat $(ECO_LOGS)/e6_repair.log

# the final database, netlist, DEF and parasitics under release 1.0's names,
# so that the GDS, view and image rules serve with FLOW_DIR=$(ECO_FLOW); the
# views of an older final go first, since that make run takes the final as
# given (-o)
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/e6_repair.odb flow/scripts/final.tcl flow/constraints/chest_func.sdc $(CORNER_SCRIPTS) \
		flow/scripts/extract.tcl $(ECO_SCRIPTS)
	rm -rf $(ECO_FLOW)/views $(ECO_FLOW)/6_final.gds
	cp $< $(ECO_FLOW)/6_4_eco_fix.odb
	$(STAGE_ENV) RESULTS=$(ECO_FLOW) REPORTS=$(ECO_REPORTS) $(OPENROAD) flow/scripts/final.tcl > $(ECO_LOGS)/6_final.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/6_final.log; false)
	@cat $(ECO_REPORTS)/6_final.summary

.PHONY: eco-release eco-views eco-image

# the whole ECO, from the fixed RTL to its views
eco-release: $(ECO_FLOW)/6_final.odb eco-views

eco-views: $(ECO_FLOW)/6_final.odb
	$(MAKE) -j1 FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb gds views final-shift unit-image

# the ECO against the release: added cells red, removed ones blue
eco-image: $(ECO_FLOW)/6_final.odb
	openroad -python -exit flow/eco/eco_image.py $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/6_final.odb $(ECO_REPORTS)/eco_cells.png \
		> $(ECO_LOGS)/eco_image.log 2>&1 || (tail -30 $(ECO_LOGS)/eco_image.log; false)
	@cat $(ECO_LOGS)/eco_image.log

.PHONY: check-spares check-spares-fails frozen-def

# spare cells and the revision field of the stitched database, or of ODB
SPARES_ODB ?= $(FLOW_DIR)/4_1_scan_stitch.odb
check-spares: $(SPARES_ODB)
	ODB=$(SPARES_ODB) REVISION=1 openroad -no_init -exit scripts/check_spares.tcl

# each planted fault must be reported by name; a crash or a bare exit code is no catch
check-spares-fails: $(SPARES_ODB)
	@mkdir -p $(FLOW_DIR)/tests
	GOOD=$(SPARES_ODB) BAD=$(FLOW_DIR)/tests/spares_broken.odb \
		openroad -no_init -exit tests/cases/spares/break_spares.tcl > $(FLOW_DIR)/tests/spares.log 2>&1
	! ODB=$(FLOW_DIR)/tests/spares_broken.odb REVISION=1 openroad -no_init -exit scripts/check_spares.tcl \
		>> $(FLOW_DIR)/tests/spares.log 2>&1
	grep -q "^spares: u_regs flop .* from a group, over" $(FLOW_DIR)/tests/spares.log
	grep -q "^spares: the point .* from a group, over" $(FLOW_DIR)/tests/spares.log
	grep -q "is not tied through" $(FLOW_DIR)/tests/spares.log
	grep -q "^spares: revision bit 2: tie-high drives" $(FLOW_DIR)/tests/spares.log
	grep -q "^spares FAIL" $(FLOW_DIR)/tests/spares.log
	@echo "check-spares-fails: every planted fault was reported"

# the start of the frozen check, written once from a database of release 1.0
# or 1.1 (FROZEN_SOURCE says which) and committed
frozen-def:
	@test -n "$(FROZEN_ODB)" -a -n "$(FROZEN_SOURCE)" || { echo "frozen-def: set FROZEN_ODB and FROZEN_SOURCE"; false; }
	ODB=$(FROZEN_ODB) DEF=signoff/chest_frozen.def SOURCE="$(FROZEN_SOURCE)" openroad -no_init -exit scripts/write_frozen_def.tcl
