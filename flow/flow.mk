FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/settings.tcl flow/lib.tcl
FLOW_OPENROAD := openroad -exit -no_init
FLOW_STAGE := flow/stage.sh
NUM_VC ?=
export NUM_VC
export FLOW_STAMP_VARIABLES := NUM_VC=$(NUM_VC) THREADS=$(THREADS)

FLOW_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

flow-libs:
	@$(FLOW_STAGE) libs $(FLOW_BUILD)/lib "flow/libs.sh" "flow/libs.sh"

synth: flow-libs
	@FLOW_RTL_FILES="$(FLOW_RTL)" $(FLOW_STAGE) synth $(FLOW_BUILD)/synth.v \
	  "$(FLOW_BUILD)/libs.stamp $(FLOW_RTL) flow/settings.tcl flow/synth.tcl flow/abc.script flow/clock_cells.v flow/reset_enable.v flow/synth_stats.tcl" \
	  "yosys -c flow/synth.tcl && tclsh flow/synth_stats.tcl $(FLOW_BUILD)/synth_stat.json $(FLOW_BUILD)/lib/*_SS_*.lib $(FLOW_MACRO_LIBS) > $(FLOW_BUILD)/synth_stats.txt"
	@cat $(FLOW_BUILD)/synth_stats.txt

floorplan: synth
	@$(FLOW_STAGE) floorplan $(FLOW_BUILD)/floorplan.odb \
	  "$(FLOW_BUILD)/synth.stamp $(FLOW_COMMON) flow/floorplan.tcl flow/check_macros.tcl constraints/func.sdc" \
	  "$(FLOW_OPENROAD) flow/floorplan.tcl"

pdn: floorplan
	@$(FLOW_STAGE) pdn $(FLOW_BUILD)/pdn.odb \
	  "$(FLOW_BUILD)/floorplan.stamp $(FLOW_COMMON) flow/pdn.tcl flow/check_supply.tcl" \
	  "$(FLOW_OPENROAD) flow/pdn.tcl"

scan: pdn
	@$(FLOW_STAGE) scan $(FLOW_BUILD)/scan.odb \
	  "$(FLOW_BUILD)/pdn.stamp $(FLOW_COMMON) flow/scan.tcl" \
	  "$(FLOW_OPENROAD) flow/scan.tcl"

place: scan
	@$(FLOW_STAGE) place $(FLOW_BUILD)/place.odb \
	  "$(FLOW_BUILD)/scan.stamp $(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/scan_domains.tcl constraints/func.sdc" \
	  "$(FLOW_OPENROAD) flow/place.tcl"

place-report: place
	@$(FLOW_STAGE) place-report $(FLOW_BUILD)/reports/place_timing.txt \
	  "$(FLOW_BUILD)/place.stamp $(FLOW_COMMON) flow/place_report.tcl constraints/func.sdc" \
	  "$(FLOW_OPENROAD) flow/place_report.tcl"
	@head -7 $(FLOW_BUILD)/reports/place_timing.txt
	@cat $(FLOW_BUILD)/reports/place_utilization.txt

early: place
	signoff run signoff/llr.toml --early $(FLOW_BUILD)/place.odb --out $(FLOW_BUILD)/early

check-floorplan: place
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Each case damages a copy of the placed design in one way, and the check must fail on it.
check-floorplan-fails: place
	@for case in tests/cases/floorplan/*.tcl; do \
	  flow/expect_fail.sh $$case 'FLOORPLAN_DAMAGE=$$CASE $(FLOW_OPENROAD) scripts/check_floorplan.tcl' || exit 1; \
	done

# The flow's own checks must stop it on an unmatched constraint, an unconstrained endpoint, an illegal macro
# and an unconnected supply.
check-flow-fails: place
	@for case in tests/cases/flow/*.tcl; do \
	  flow/expect_fail.sh $$case '$(FLOW_OPENROAD) $$CASE' || exit 1; \
	done

FLOW_BACK := $(FLOW_COMMON) flow/corners.tcl constraints/func.sdc

cts: place
	@$(FLOW_STAGE) cts $(FLOW_BUILD)/cts.odb \
	  "$(FLOW_BUILD)/place.stamp $(FLOW_BACK) constraints/shift.sdc flow/clock.tcl flow/hold.tcl flow/hold_shift.tcl" \
	  "$(FLOW_OPENROAD) flow/clock.tcl && $(FLOW_OPENROAD) flow/hold.tcl && $(FLOW_OPENROAD) flow/hold_shift.tcl"

route: cts
	@$(FLOW_STAGE) route $(FLOW_BUILD)/route.odb \
	  "$(FLOW_BUILD)/cts.stamp $(FLOW_BACK) flow/route.tcl flow/eco_extract.tcl flow/route_clock.tcl flow/route_clock_detail.tcl flow/route_clock.sh" \
	  "$(FLOW_OPENROAD) flow/route.tcl && flow/route_clock.sh"
	@cat $(FLOW_BUILD)/reports/route_clock.txt

eco: route
	@$(FLOW_STAGE) eco $(FLOW_BUILD)/eco.odb \
	  "$(FLOW_BUILD)/route.stamp $(FLOW_BACK) constraints/shift.sdc flow/eco_extract.tcl flow/eco_setup.tcl flow/eco_hold.tcl flow/eco.tcl flow/eco_detail.tcl flow/eco_detail.sh flow/eco_slew.tcl flow/eco_vt.tcl flow/eco_hold_vt.tcl" \
	  "rm -f $(FLOW_BUILD)/*_extracted.spef $(FLOW_BUILD)/eco_route.spef $(FLOW_BUILD)/eco_slew_route.spef && $(FLOW_OPENROAD) flow/eco_extract.tcl && $(FLOW_OPENROAD) flow/eco_setup.tcl && ECO_STAGE=eco_setup $(FLOW_OPENROAD) flow/eco_extract.tcl && ECO_MODE=func $(FLOW_OPENROAD) flow/eco_hold.tcl && ECO_STAGE=eco_hold_func $(FLOW_OPENROAD) flow/eco_extract.tcl && ECO_MODE=shift $(FLOW_OPENROAD) flow/eco_hold.tcl && $(FLOW_OPENROAD) flow/eco.tcl && flow/eco_detail.sh && $(FLOW_OPENROAD) flow/eco_slew.tcl && ECO_REROUTE=eco_slew $(FLOW_OPENROAD) flow/eco.tcl && ECO_REROUTE=eco_slew flow/eco_detail.sh && $(FLOW_OPENROAD) flow/eco_vt.tcl && HOLD_VT_STEP=pick ECO_MODE=func $(FLOW_OPENROAD) flow/eco_hold_vt.tcl && HOLD_VT_STEP=pick ECO_MODE=shift $(FLOW_OPENROAD) flow/eco_hold_vt.tcl && HOLD_VT_STEP=setup ECO_MODE=func $(FLOW_OPENROAD) flow/eco_hold_vt.tcl && HOLD_VT_STEP=setup ECO_MODE=shift $(FLOW_OPENROAD) flow/eco_hold_vt.tcl"

# wide clock leaves split on the rerouted layout
eco-clock: eco
	@$(FLOW_STAGE) eco-clock $(FLOW_BUILD)/eco_clock_route.odb \
	  "$(FLOW_BUILD)/eco.stamp $(FLOW_BACK) flow/eco_clock.tcl flow/eco_detail.tcl flow/eco_detail.sh" \
	  "rm -f $(FLOW_BUILD)/eco_clock_* && $(FLOW_OPENROAD) flow/eco_clock.tcl && if [ ! -f $(FLOW_BUILD)/eco_clock_no_reroute ]; then ECO_REROUTE=eco_clock flow/eco_detail.sh; fi"

# tree nets still over the clock slew aim after the clock stage: their cells moved and their nets rerouted
eco-tree: eco-clock
	@$(FLOW_STAGE) eco-tree $(FLOW_BUILD)/eco_tree_route.odb \
	  "$(FLOW_BUILD)/eco-clock.stamp $(FLOW_BACK) flow/eco_tree.tcl flow/eco_detail.tcl flow/eco_detail.sh" \
	  "rm -f $(FLOW_BUILD)/eco_tree_* && $(FLOW_OPENROAD) flow/eco_tree.tcl && if [ ! -f $(FLOW_BUILD)/eco_tree_no_reroute ]; then ECO_REROUTE=eco_tree flow/eco_detail.sh; fi"

eco-hold: eco-tree
	@$(FLOW_STAGE) eco-hold $(FLOW_BUILD)/eco_last_route.odb \
	  "$(FLOW_BUILD)/eco-tree.stamp $(FLOW_BACK) constraints/func.sdc constraints/shift.sdc flow/eco_hold_last.tcl flow/eco_extract.tcl flow/eco_detail.tcl flow/eco_detail.sh" \
	  "rm -f $(FLOW_BUILD)/eco_last_* && ECO_MODE=func $(FLOW_OPENROAD) flow/eco_hold_last.tcl && ECO_STAGE=eco_last_func $(FLOW_OPENROAD) flow/eco_extract.tcl && ECO_MODE=shift $(FLOW_OPENROAD) flow/eco_hold_last.tcl && ECO_REROUTE=eco_last flow/eco_detail.sh"

finish: eco-hold
	@$(FLOW_STAGE) finish $(FLOW_BUILD)/final.gds \
	  "$(FLOW_BUILD)/eco-hold.stamp $(FLOW_BACK) flow/finish.tcl flow/stream.py" \
	  "$(FLOW_OPENROAD) flow/finish.tcl && klayout -b -zz -r flow/stream.py -rd build=$(FLOW_BUILD) -rd platform=$(FLOW_HOME)/platforms/asap7"
	@cat $(FLOW_BUILD)/reports/final_summary.txt

final: finish

.PHONY: flow-libs synth floorplan pdn scan place place-report early check-floorplan check-floorplan-fails check-flow-fails cts route eco eco-clock eco-tree eco-hold finish final

# hand-off views: netlist, abstract, DEF, GDS, parasitics and timing models by corner, constraints by mode
views: finish
	@$(FLOW_STAGE) views $(FLOW_BUILD)/views/llr_shift.sdc \
	  "$(FLOW_BUILD)/finish.stamp $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl" \
	  "VIEW_CORNER=slow $(FLOW_OPENROAD) flow/views.tcl && VIEW_CORNER=typical $(FLOW_OPENROAD) flow/views.tcl \
	  && VIEW_CORNER=fast $(FLOW_OPENROAD) flow/views.tcl && $(FLOW_OPENROAD) flow/views_check.tcl \
	  && VIEW_MODE=func $(FLOW_OPENROAD) flow/views_sdc.tcl && VIEW_MODE=shift $(FLOW_OPENROAD) flow/views_sdc.tcl"
	@ls $(FLOW_BUILD)/views

# The check of the abstract and the timing models must fail on a moved pin and on a pin that turned direction.
views-check-fails: views
	@for case in tests/cases/views/*.tcl; do \
	  flow/expect_fail.sh $$case 'VIEWS_DAMAGE=$$CASE $(FLOW_OPENROAD) flow/views_check.tcl' || exit 1; \
	done

.PHONY: views views-check-fails
