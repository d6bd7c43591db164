BUILD ?= build/flow
WORK_SETS ?= 2
OPENROAD ?= openroad -exit -no_init
PLATFORM := $(FLOW_HOME)/platforms/asap7
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
COMMON := flow/settings.tcl flow/open.tcl
export BUILD

.PHONY: synth floorplan place cts route eco final gds views pin-order reports picture picture-final ci-flow check-floorplan check-floorplan-fails clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_2_shift.odb
route: $(BUILD)/5_3_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/.done

# run-time copies of the kit's Liberty: unpacked, and one SRAM view named for each corner
# The clock gates' output arcs carry the condition ENA + !ENA * SE, which OpenSTA takes as false with SE
# held at 1, so in shift the registers behind every gate lose their clock and drop out of the mean clock
# arrival that the port budgets refer to. The condition is left out, as the sign-off command does.
LIB := build/flow/lib

$(LIB)/.done:
	mkdir -p $(LIB) $(BUILD)/reports $(BUILD)/logs
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*; do \
	  case $$file in *SIMPLE_RVT_FF_nldm_250407*) continue ;; esac; \
	  name=$$(basename $$file .gz); \
	  zcat -f $$file | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $(LIB)/$$name; \
	done
	for macro in fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32; do \
	  for corner in ss ff tt; do \
	    sed "1,5s/library *( *$$macro *)/library ($${macro}_$$corner)/" $(PLATFORM)/lib/NLDM/$$macro.lib > $(LIB)/$${macro}_$$corner.lib; \
	  done; \
	done
	touch $@

# TMPDIR is kept short because yosys-abc stalls under a long one
$(BUILD)/1_synth.v: $(LIB)/.done flow/synth.tcl flow/settings.tcl $(DESIGN_FILES)
	mkdir -p /tmp/pitangor_flow
	DESIGN_FILES="$(DESIGN_FILES)" WORK_SETS=$(WORK_SETS) TMPDIR=/tmp/pitangor_flow \
	  yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1

$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.v flow/scan_swap.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/scan_swap.tcl > $(BUILD)/logs/2_1_scan.log 2>&1

$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb flow/floorplan.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_2_floorplan.log 2>&1

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_floorplan.odb flow/pdn.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/2_3_pdn.log 2>&1

$(BUILD)/3_1_gpl.odb: $(BUILD)/2_3_pdn.odb flow/global_place.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/logs/3_1_gpl.log 2>&1

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_gpl.odb flow/scan_stitch.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/logs/3_2_scan.log 2>&1

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb flow/place.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_chain.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1

$(BUILD)/4_2_shift.odb: $(BUILD)/4_cts.odb flow/cts_shift.tcl flow/clock_chain.tcl flow/shift_enable.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/cts_shift.tcl > $(BUILD)/logs/4_2_shift.log 2>&1

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_shift.odb flow/route.tcl flow/legalize.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1

$(BUILD)/5_2_grt_shift.odb: $(BUILD)/5_1_grt.odb flow/route_shift.tcl flow/legalize.tcl flow/shift_enable.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/route_shift.tcl > $(BUILD)/logs/5_2_grt_shift.log 2>&1

$(BUILD)/5_3_route.odb: $(BUILD)/5_2_grt_shift.odb flow/detail_route.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/logs/5_3_route.log 2>&1

# ECO rounds on the routed database: func setup and hold, then shift hold where it misses, each on
# extracted parasitics, then threshold voltage swaps for func setup on the final wires, and last a hold
# round in each mode that acts only on a miss
eco: $(BUILD)/5_8_eco_hold_func.odb

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_route.odb flow/eco.tcl flow/legalize.tcl flow/clock_chain.tcl flow/shift_enable.tcl $(COMMON) $(CONSTRAINTS)
	ECO_MODE=func ECO_START=5_3_route ECO_STAGE=5_4_eco $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_4_eco.log 2>&1

$(BUILD)/5_5_eco_shift.odb: $(BUILD)/5_4_eco.odb flow/eco.tcl flow/legalize.tcl flow/clock_chain.tcl flow/shift_enable.tcl $(COMMON) $(CONSTRAINTS)
	ECO_MODE=shift ECO_START=5_4_eco ECO_STAGE=5_5_eco_shift $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_5_eco_shift.log 2>&1

$(BUILD)/5_6_eco_vt.odb: $(BUILD)/5_5_eco_shift.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/eco_vt.tcl > $(BUILD)/logs/5_6_eco_vt.log 2>&1
	$(OPENROAD) flow/eco_vt_apply.tcl > $(BUILD)/logs/5_6_eco_vt_apply.log 2>&1

$(BUILD)/5_7_eco_hold_shift.odb: $(BUILD)/5_6_eco_vt.odb flow/eco.tcl flow/legalize.tcl flow/shift_enable.tcl $(COMMON) $(CONSTRAINTS)
	ECO_MODE=shift ECO_START=5_6_eco_vt ECO_STAGE=5_7_eco_hold_shift ECO_REPAIR=hold \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_7_eco_hold_shift.log 2>&1

$(BUILD)/5_8_eco_hold_func.odb: $(BUILD)/5_7_eco_hold_shift.odb flow/eco.tcl flow/legalize.tcl $(COMMON) $(CONSTRAINTS)
	ECO_MODE=func ECO_START=5_7_eco_hold_shift ECO_STAGE=5_8_eco_hold_func ECO_REPAIR=hold \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_8_eco_hold_func.log 2>&1

$(BUILD)/6_final.odb: $(BUILD)/5_8_eco_hold_func.odb flow/final.tcl $(COMMON) $(CONSTRAINTS)
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1

# GDS: the DEF streamed by KLayout with the kit's cell layouts merged in. The fakeram macros have
# no layout in the kit and stay empty cells.
KIT_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32,$(PLATFORM)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(BUILD)/klayout_tech.lef $(KIT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pitangor_ocm -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1

# hand-off views: parasitics and a timing model for each corner, each in a session of its own, then
# the shift constraints and the pin order. RUN names the run in the pin order (make views RUN=r14).
VIEWS := $(foreach corner,ss tt ff,pitangor_ocm_$(corner).lib pitangor_ocm_$(corner).spef) \
  pitangor_ocm.lef pitangor_ocm.v pitangor_ocm_func.sdc pitangor_ocm_shift.sdc pin_order.rst

$(BUILD)/views/.done: $(BUILD)/6_final.odb flow/views.tcl scripts/pin_order.tcl $(COMMON) $(CONSTRAINTS)
	rm -f $@
	for corner in ss tt ff; do \
	  CORNER=$$corner MODE=func $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	CORNER=tt MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_shift.log 2>&1
	PIN_ORDER_LEF=$(BUILD)/views/pitangor_ocm.lef PIN_ORDER_OUT=$(BUILD)/views/pin_order.rst PIN_ORDER_RUN=$(RUN) \
	  $(OPENROAD) scripts/pin_order.tcl > $(BUILD)/logs/pin_order.log 2>&1
	for view in $(VIEWS); do \
	  test -s $(BUILD)/views/$$view || { echo "missing or empty view: $(BUILD)/views/$$view"; exit 1; }; \
	done
	touch $@

# the pin order of the views for the integration notes
pin-order:
	test -s $(BUILD)/views/pin_order.rst
	grep -q "of run r[0-9]" $(BUILD)/views/pin_order.rst || { echo "the pin order names no run: make views RUN=rNN"; exit 1; }
	cp $(BUILD)/views/pin_order.rst doc/pin_order.rst

STAGE ?= 3_place

reports: $(BUILD)/$(STAGE).odb flow/report.tcl
	STAGE=$(STAGE) MODE=func $(OPENROAD) flow/report.tcl > $(BUILD)/logs/$(STAGE)_func.log 2>&1
	STAGE=$(STAGE) MODE=shift $(OPENROAD) flow/report.tcl > $(BUILD)/logs/$(STAGE)_shift.log 2>&1
	cat $(BUILD)/reports/$(STAGE)_func.txt $(BUILD)/reports/$(STAGE)_shift.txt $(BUILD)/reports/$(STAGE)_density.txt

picture: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/3_place_boxes.txt runs/pitangor_ocm_placed.png

picture-final: $(BUILD)/6_final.odb flow/picture.tcl flow/picture.py
	STAGE=6_final $(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture_final.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/6_final_boxes.txt runs/pitangor_ocm_final.png

CHECK_INPUTS = CHECK_FLOORPLAN=$(BUILD)/2_2_floorplan.odb CHECK_PLACED=$(BUILD)/3_2_scan.odb CHECK_CHAINS=$(BUILD)/reports/chains.txt

check-floorplan: $(BUILD)/3_2_scan.odb scripts/check_floorplan.tcl
	CHECK_SETTINGS=flow/settings.tcl $(CHECK_INPUTS) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail, and for the right reason, on a settings file that asks for the wrong utilization
check-floorplan-fails: $(BUILD)/3_2_scan.odb scripts/check_floorplan.tcl
	! CHECK_SETTINGS=tests/cases/settings_wrong_utilization.tcl $(CHECK_INPUTS) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	grep -q "^FAIL floorplan utilization" $(BUILD)/logs/check_floorplan_bad.log

# CI: synthesis through global placement and stitching, then the constraint and floorplan checks
# The report runs on one thread because in CI it shares the flow's cores with the early check.
ci-flow: $(BUILD)/3_2_scan.odb check-floorplan check-floorplan-fails
	THREADS=1 STAGE=3_2_scan MODE=func $(OPENROAD) flow/report.tcl > $(BUILD)/logs/3_2_scan_func.log 2>&1
	test -s $(BUILD)/reports/3_2_scan_func.txt
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects)" $(BUILD)/logs/3_1_gpl.log $(BUILD)/logs/3_2_scan_func.log
	grep -q "^check_setup done" $(BUILD)/reports/3_2_scan_func_check_setup.txt
	! grep -q "unconstrained endpoint" $(BUILD)/reports/3_2_scan_func_check_setup.txt

clean-flow:
	rm -rf $(BUILD)

# function checks of the RTL and the bench
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG := signoff/pitangor_ocm.toml

.PHONY: ci ci-function ci-early four-state four-state-fails scan-shift scan-shift-fails targets targets-fails own-checks hold-report signoff

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/function

ci-early: $(BUILD)/3_2_scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_2_scan.odb -j $(SIGNOFF_JOBS) --out build/ci/early

# own checks, each with a bad input that must fail it
four-state:
	$(PYTHON_EXE) signoff/scripts/four_state.py

four-state-fails:
	mkdir -p build/scripts
	! $(PYTHON_EXE) signoff/scripts/four_state.py --replace rtl/ocm_passthrough.sv=tests/cases/four_state_passthrough_phase.sv \
	  --build build/scripts/four_state_bad > build/scripts/four_state_bad.log
	grep -q "^four_state_unknown_samples [1-9]" build/scripts/four_state_bad.log

FINAL_DB ?= $(BUILD)/6_final.odb

scan-shift:
	$(PYTHON_EXE) signoff/scripts/scan_shift.py $(FINAL_DB)

scan-shift-fails:
	mkdir -p build/scripts
	awk -f tests/cases/scan_chains_swap.awk $(BUILD)/reports/chains.txt > build/scripts/chains_swapped.txt
	! $(PYTHON_EXE) signoff/scripts/scan_shift.py $(FINAL_DB) --chains build/scripts/chains_swapped.txt \
	  --build build/scripts/scan_shift_bad > build/scripts/scan_shift_bad.log
	grep -q "^scan_shift_errors [1-9]" build/scripts/scan_shift_bad.log

targets:
	TARGETS_DB=$(FINAL_DB) TARGETS_MODE=func $(OPENROAD) signoff/scripts/targets.tcl
	TARGETS_DB=$(FINAL_DB) TARGETS_MODE=shift $(OPENROAD) signoff/scripts/targets.tcl

targets-fails:
	mkdir -p build/scripts
	! TARGETS_DB=$(FINAL_DB) TARGETS_MODE=func TARGETS_LIMITS=tests/cases/targets_limits_tight.tcl \
	  $(OPENROAD) signoff/scripts/targets.tcl > build/scripts/targets_tight.log
	grep -q "^slvt_cells_pct .* FAIL" build/scripts/targets_tight.log

own-checks: four-state scan-shift targets

# hold buffers and TT hold of the final database on the TT parasitics of the views, reported only
hold-report:
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -f $(BUILD)/reports/hold_report*.txt
	for mode in func shift; do \
	  HOLD_DB=$(FINAL_DB) HOLD_SPEF=$(BUILD)/views/pitangor_ocm_tt.spef MODE=$$mode \
	    $(OPENROAD) scripts/hold_report.tcl > $(BUILD)/logs/hold_report_$$mode.log 2>&1 \
	    || { tail -3 $(BUILD)/logs/hold_report_$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/reports/hold_report_func.txt $(BUILD)/reports/hold_report_shift.txt > $(BUILD)/reports/hold_report.txt
	cat $(BUILD)/reports/hold_report.txt

# CI runs its checks side by side on CI_CORES cores. Global placement gains nothing beyond four
# threads, so the flow gets a quarter of the cores, one core is kept for the single-threaded checks,
# and the function checks get the rest. The function checks end about ten minutes before the placed
# database is written, so the early check on that database takes their share of the cores too.
# With -k every check runs to its end, and make fails if any of them failed.
CI_CORES ?= 15
CI_CHECKS := ci-function ci-flow ci-early four-state four-state-fails
CI_FLOW_THREADS = $(shell expr \( $(CI_CORES) + 3 \) / 4)
CI_FUNCTION_JOBS = $(shell jobs=$$(($(CI_CORES) - $(CI_FLOW_THREADS) - 1)); echo $$((jobs > 1 ? jobs : 1)))

ci-function: SIGNOFF_JOBS = $(CI_FUNCTION_JOBS)
ci-early: SIGNOFF_JOBS = $(CI_FUNCTION_JOBS)

ci:
	$(MAKE) -k -j $(words $(CI_CHECKS)) --output-sync=target THREADS=$(CI_FLOW_THREADS) $(CI_CHECKS)

# the whole design from a clean build, then the sign-off command, the own checks and the hold report
# These run whatever the verdict, and the target ends with the verdict's exit status.
signoff:
	$(MAKE) clean-flow
	$(MAKE) $(FINAL_DB) gds views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record; echo $$? > build/signoff_status
	$(MAKE) -k own-checks scan-shift-fails targets-fails hold-report
	exit $$(cat build/signoff_status)
