SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/config.mk

BUILD ?= build/flow
export FLOW := flow
export BUILD
export DESIGN THREADS CLOCK_PERIOD_PS KEEP_MODULES RTL_FILES
export CORE_WIDTH CORE_HEIGHT MACRO_AREA CORE_MARGIN LANE_TILES MACRO_HALO CONFIG_BLOCKAGE SAMPLE_PIN_RANGE RESULT_PIN_RANGE
export TAP_DISTANCE STRAP_M7_PITCH MESH_PITCH MESH_WIDTH MESH_WIDTH_NORTH BUMP_PITCH BUMP_PAD
export SCAN_CHAINS_CORE SCAN_CHAINS_HCLK PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export HOLD_MARGIN_PS CLOCK_DELAY_CELL CLOCK_DELAY_STEP_PS CLOCK_SKEW_TARGET_PS CLOCK_INSERTION_TARGET_PS LAYER_ADJUSTMENT LAYER_ADJUSTMENT_M2 ANTENNA_ROUNDS ECO_SLEW_MARGIN ECO_SETUP_MARGIN_PS ECO_SETUP_MOVES ECO_LONG_NET_UM
export SLICE_LANE_PATH SLICE_OPERANDS SLICE_PM_PATH SLICE_PM_REGISTERS SLICE_PM_WIDTH SLOT_ROWS SLOT_TOLERANCE
export SDC := constraints/func.sdc
export QT_QPA_PLATFORM := offscreen

B := $(ROOT)/$(BUILD)
OPENROAD := openroad -no_init -no_splash -exit

# Stages depend on the content of their scripts, settings and sources, not on their dates: each input has a
# hash file under hash/ that is rewritten only when the input's content changes. Every stage that sources load.tcl
# reads the SDC, so the SDC is an input of each; a stage's inputs include the scripts it sources (cts.tcl sources
# clock_balance.tcl).
hash = $(addprefix $(B)/hash/,$(addsuffix .sha,$(1)))

$(B)/hash/%.sha: $(ROOT)/% FORCE
	@mkdir -p $(dir $@) && sha256sum < $< | cmp -s - $@ || sha256sum < $< > $@

FORCE:

# setup.tcl names files under the build folder, so a new folder makes it anew.
$(B)/hash/build_folder.txt: FORCE
	@mkdir -p $(dir $@) && echo '$(BUILD)' | cmp -s - $@ || echo '$(BUILD)' > $@

# Stage: script, input, output, log name.
define stage
cd $(ROOT) && mkdir -p $(BUILD)/logs $(BUILD)/reports && start=$$(date +%s) && \
  INPUT=$(2) OUTPUT=$(3) $(OPENROAD) $(FLOW)/$(1) 2>&1 | tee $(BUILD)/logs/$(4).log && \
  echo "$(4): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

.PHONY: setup synth floorplan pdn scan global bitslice chains detail repair place cts route eco final gds views handoff units units-final ci report check ci-check bumps clean FORCE
.DELETE_ON_ERROR:

setup: $(B)/setup.tcl
synth: $(B)/synth.v
floorplan: $(B)/1_floorplan.odb
pdn: $(B)/2_pdn.odb
scan: $(B)/3_scan.odb
bitslice: $(B)/4_1_bitslice.odb
global: $(B)/4_2_global.odb
chains: $(B)/4_3_chains.odb
detail: $(B)/4_4_detail.odb
repair: $(B)/4_5_repair.odb
cts: $(B)/5_2_cts_repair.odb
route: $(B)/6_2_route.odb
eco: $(B)/6_3_eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
place: $(B)/4_5_repair.odb check
ci: $(B)/4_2_global.odb ci-check
report: $(B)/reports/timing_ss.txt

# SETUP
$(B)/setup.tcl: $(B)/hash/build_folder.txt $(call hash,flow/setup.py flow/config.mk)
	cd $(ROOT) && mkdir -p $(BUILD) && python3 $(FLOW)/setup.py --platform $(PLATFORM_DIR) --out $(BUILD) \
	  --vt $(VT_BASE) $(VT_FAST) --dont-use $(foreach pattern,$(DONT_USE),'$(pattern)')

# SYNTHESIS
$(B)/synth.v: $(B)/setup.tcl $(call hash,flow/synth.tcl flow/abc.script $(RTL_FILES))
	cd $(ROOT) && mkdir -p $(BUILD)/logs $(BUILD)/reports && start=$$(date +%s) && \
	  yosys -q -l $(BUILD)/logs/synth.log -c $(FLOW)/synth.tcl > /dev/null && test -s $(BUILD)/reports/synth_stat.txt && \
	  echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	cd $(ROOT) && awk '$$1 ~ /_ASAP7_75t_/ {total++; if ($$1 ~ /^(BUF|INV|HB|TIE)/) buffers++} END {printf "synthesized cells %d, of which buffers, inverters and ties %d, logic %d\n", total, buffers, total - buffers}' \
	  $(BUILD)/synth.v | tee $(BUILD)/reports/synth_cells.txt

# FLOORPLAN, TAPS AND GRID, SCAN
$(B)/1_floorplan.odb: $(B)/synth.v $(call hash,flow/floorplan.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,floorplan.tcl,$(BUILD)/synth.v,$(BUILD)/1_floorplan.odb,1_floorplan)

$(B)/2_pdn.odb: $(B)/1_floorplan.odb $(call hash,flow/pdn.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,pdn.tcl,$(BUILD)/1_floorplan.odb,$(BUILD)/2_pdn.odb,2_pdn)

$(B)/3_scan.odb: $(B)/2_pdn.odb $(call hash,flow/scan.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,scan.tcl,$(BUILD)/2_pdn.odb,$(BUILD)/3_scan.odb,3_scan)

# PLACEMENT
# The bit-slice registers are slotted and locked before global placement, so that the placer arranges their logic
# around them. Slotted after it, they left their logic behind (WNS -743 ps against -31 ps on the full design).
$(B)/4_1_bitslice.odb: $(B)/3_scan.odb $(call hash,flow/bitslice.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,bitslice.tcl,$(BUILD)/3_scan.odb,$(BUILD)/4_1_bitslice.odb,4_1_bitslice)

$(B)/4_2_global.odb: $(B)/4_1_bitslice.odb $(call hash,flow/global_place.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,global_place.tcl,$(BUILD)/4_1_bitslice.odb,$(BUILD)/4_2_global.odb,4_2_global)

# Scan chains are stitched by location once the cells have their global positions.
$(B)/4_3_chains.odb: $(B)/4_2_global.odb $(call hash,flow/scan_stitch.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,scan_stitch.tcl,$(BUILD)/4_2_global.odb,$(BUILD)/4_3_chains.odb,4_3_chains)

$(B)/4_4_detail.odb: $(B)/4_3_chains.odb $(call hash,flow/detail_place.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,detail_place.tcl,$(BUILD)/4_3_chains.odb,$(BUILD)/4_4_detail.odb,4_4_detail)

$(B)/4_5_repair.odb: $(B)/4_4_detail.odb $(B)/reports/slots_4_4_detail.txt $(call hash,flow/repair.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,repair.tcl,$(BUILD)/4_4_detail.odb,$(BUILD)/4_5_repair.odb,4_5_repair)

# SLOT CHECKS
# Detailed placement and every stage that moves cells after it write a DEF, and the next stage waits for its slot
# check. A failed check leaves its report as .log and no .txt, so that make runs it again.
$(B)/reports/slots_%.txt: $(B)/%.odb $(call hash,scripts/check_slots.py)
	cd $(ROOT) && python3 scripts/check_slots.py --slots $(BUILD)/slots.txt --def $(BUILD)/$*.def \
	  --tolerance $(SLOT_TOLERANCE) > $(BUILD)/reports/slots_$*.log; status=$$?; tail -1 $(BUILD)/reports/slots_$*.log; \
	  [ $$status -eq 0 ] && mv $(BUILD)/reports/slots_$*.log $@

# CLOCK TREES
$(B)/5_1_cts.odb: $(B)/4_5_repair.odb $(B)/reports/slots_4_5_repair.txt $(call hash,flow/cts.tcl flow/clock_balance.tcl flow/clock_sinks.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,cts.tcl,$(BUILD)/4_5_repair.odb,$(BUILD)/5_1_cts.odb,5_1_cts)

# From here on the SDC is read with the tree built.
$(B)/5_2_cts_repair.odb: $(B)/5_1_cts.odb $(B)/reports/slots_5_1_cts.txt $(call hash,flow/cts_repair.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement && $(call stage,cts_repair.tcl,$(BUILD)/5_1_cts.odb,$(BUILD)/5_2_cts_repair.odb,5_2_cts_repair)

# ROUTING
$(B)/6_1_global_route.odb: $(B)/5_2_cts_repair.odb $(B)/reports/slots_5_2_cts_repair.txt $(call hash,flow/global_route.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement && $(call stage,global_route.tcl,$(BUILD)/5_2_cts_repair.odb,$(BUILD)/6_1_global_route.odb,6_1_global_route)

$(B)/6_2_route.odb: $(B)/6_1_global_route.odb $(B)/reports/slots_6_1_global_route.txt $(call hash,flow/detail_route.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,detail_route.tcl,$(BUILD)/6_1_global_route.odb,$(BUILD)/6_2_route.odb,6_2_route)

# ECO
# Timing and electrical repair on the extracted wires, which are extracted in a session of their own. Fill waits for the slot check on its placement.
$(B)/6_2_route.spef: $(B)/6_2_route.odb $(call hash,flow/extract.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,extract.tcl,$(BUILD)/6_2_route.odb,$(BUILD)/6_2_route.spef,6_2_extract)

$(B)/6_3_eco.odb: $(B)/6_2_route.odb $(B)/6_2_route.spef $(call hash,flow/eco.tcl flow/routed_open.tcl flow/route_check.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement SPEF=$(BUILD)/6_2_route.spef && $(call stage,eco.tcl,$(BUILD)/6_2_route.odb,$(BUILD)/6_3_eco.odb,6_3_eco)

# LAST REPAIRS
# Long-net splits and hold repair on the extraction of the ECO's route, with only the new cells placed and their
# nets routed (touchup.tcl).
$(B)/6_3_eco.spef: $(B)/6_3_eco.odb $(call hash,flow/extract.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,extract.tcl,$(BUILD)/6_3_eco.odb,$(BUILD)/6_3_eco.spef,6_3_extract)

$(B)/6_3_touchup.odb: $(B)/6_3_eco.odb $(B)/6_3_eco.spef $(B)/reports/slots_6_3_eco.txt $(call hash,flow/touchup.tcl flow/routed_open.tcl flow/route_check.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement SPEF=$(BUILD)/6_3_eco.spef && $(call stage,touchup.tcl,$(BUILD)/6_3_eco.odb,$(BUILD)/6_3_touchup.odb,6_3_touchup)

# Hold on the extraction of the touch-up's route, with delay cells where the touch-up's estimates read wrong
# (hold_eco.tcl).
$(B)/6_3_touchup.spef: $(B)/6_3_touchup.odb $(call hash,flow/extract.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,extract.tcl,$(BUILD)/6_3_touchup.odb,$(BUILD)/6_3_touchup.spef,6_3_touchup_extract)

$(B)/6_3_hold.odb: $(B)/6_3_touchup.odb $(B)/6_3_touchup.spef $(B)/reports/slots_6_3_touchup.txt $(call hash,flow/hold_eco.tcl flow/routed_open.tcl flow/route_check.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement SPEF=$(BUILD)/6_3_touchup.spef && $(call stage,hold_eco.tcl,$(BUILD)/6_3_touchup.odb,$(BUILD)/6_3_hold.odb,6_3_hold)

$(B)/6_4_fill.odb: $(B)/6_3_hold.odb $(B)/reports/slots_6_3_hold.txt $(call hash,flow/fill.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,fill.tcl,$(BUILD)/6_3_hold.odb,$(BUILD)/6_4_fill.odb,6_4_fill)

# THRESHOLD SWAPS
# Clock skew and slew on the extraction of the filled design, by swaps that move no cell and change no wire, so that
# the extraction stays exact (route_swaps.tcl). Fill adds no signal wire.
$(B)/6_4_fill.spef: $(B)/6_4_fill.odb $(call hash,flow/extract.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,extract.tcl,$(BUILD)/6_4_fill.odb,$(BUILD)/6_4_fill.spef,6_4_extract)

$(B)/6_5_swaps.odb: $(B)/6_4_fill.odb $(B)/6_4_fill.spef $(call hash,flow/route_swaps.tcl flow/clock_sinks.tcl flow/routed_open.tcl flow/route_check.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	export CLOCK_TREE_BUILT=placement SPEF=$(BUILD)/6_4_fill.spef && $(call stage,route_swaps.tcl,$(BUILD)/6_4_fill.odb,$(BUILD)/6_5_swaps.odb,6_5_swaps)

# FINAL DATABASE, NETLIST, ABSTRACT AND GDS
# Routing and fill need no timing, so they read the SDC without the tree.
$(B)/final.odb: $(B)/6_5_swaps.odb $(call hash,flow/final.tcl flow/budgets.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,final.tcl,$(BUILD)/6_5_swaps.odb,$(BUILD)/final.odb,7_final)

# Liberty views in functional mode, one session a corner, on the final stage's extraction.
views: $(B)/views/bcp_ss.lib $(B)/views/bcp_tt.lib $(B)/views/bcp_ff.lib

$(B)/views/bcp_%.lib: $(B)/final.odb $(call hash,flow/views.tcl $(SDC))
	mkdir -p $(B)/views
	export VIEW_CORNER=$* SPEF=$(BUILD)/final.spef && $(call stage,views.tcl,$(BUILD)/final.odb,$(BUILD)/views/bcp_$*.lib,7_views_$*)

$(B)/final.gds: $(B)/final.odb $(call hash,flow/gds.sh)
	cd $(ROOT) && bash $(FLOW)/gds.sh $(BUILD) 2>&1 | tee $(BUILD)/logs/7_gds.log

# HAND-OFF
# The views for the chip team, gathered in one folder from the closed layout.
HANDOFF ?= build/handoff
handoff: $(B)/final.gds views
	cd $(ROOT) && bash $(FLOW)/handoff.sh $(BUILD) $(HANDOFF)

check: $(B)/4_5_repair.odb $(B)/reports/slots_4_5_repair.txt
	cd $(ROOT) && python3 scripts/check_floorplan.py --def $(BUILD)/4_5_repair.def --settings flow/config.mk \
	  --synth $(BUILD)/synth.v | tee $(BUILD)/reports/floorplan.txt

# Checks on the globally placed design for CI: the slotted registers are locked before global placement.
ci-check: $(B)/4_2_global.odb
	cd $(ROOT) && python3 scripts/check_slots.py --slots $(BUILD)/slots.txt --def $(BUILD)/4_2_global.def \
	  --tolerance $(SLOT_TOLERANCE) > $(BUILD)/reports/slots_global.txt; status=$$?; tail -1 $(BUILD)/reports/slots_global.txt; exit $$status
	cd $(ROOT) && python3 scripts/check_floorplan.py --def $(BUILD)/4_2_global.def --settings flow/config.mk \
	  --synth $(BUILD)/synth.v | tee $(BUILD)/reports/floorplan_global.txt

# REPORTS
$(B)/reports/timing_ss.txt: $(B)/4_5_repair.odb $(call hash,flow/report.tcl flow/load.tcl flow/config.mk $(SDC))
	$(call stage,report.tcl,$(BUILD)/4_5_repair.odb,$(BUILD)/reports/timing_ss.txt,5_report)
	cd $(ROOT) && grep -E "All shapes on net|Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop" \
	  $(BUILD)/logs/5_report.log > $(BUILD)/reports/ir.txt

# UNIT PICTURES
units: $(B)/reports/units.png
units-final: $(B)/reports/units_final.png

$(B)/reports/units.png: $(B)/4_4_detail.odb $(call hash,flow/unit_picture.py)
	cd $(ROOT) && mkdir -p $(BUILD)/reports && $(OPENROAD) -python $(FLOW)/unit_picture.py --db $(BUILD)/4_4_detail.odb \
	  --out $@ --title "bcp 4_4_detail.odb, detailed placement"

$(B)/reports/units_final.png: $(wildcard $(B)/final.odb) $(call hash,flow/unit_picture.py)
	@test -f $(B)/final.odb || { echo "units-final: $(BUILD)/final.odb is missing; make -f flow/Makefile final builds it, which takes hours"; exit 1; }
	cd $(ROOT) && mkdir -p $(BUILD)/reports && $(OPENROAD) -python $(FLOW)/unit_picture.py --db $(BUILD)/final.odb \
	  --out $@ --title "bcp final.odb, routed and filled"

# BUMP SOURCES FOR SIGNOFF
bumps: $(B)/4_5_repair.odb
	cd $(ROOT) && python3 $(FLOW)/bump_sources.py --def $(BUILD)/4_5_repair.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD)

clean:
	rm -rf $(B)

# IR DROP WITH THE WORKLOAD
# The bench runs the workload with tracing and dumps the FFT phase, which starts near 14.7 us.
IR := $(BUILD)/ir
IR_DUMP_START_NS ?= 15000
IR_DUMP_NS ?= 5000
.PHONY: ir
ir: $(B)/4_5_repair.odb
	cd $(ROOT) && mkdir -p $(IR)/tb && sed -n '/^module ICGx2/,/^endmodule/p' tb/run_bench.sh > $(IR)/tb/kit_cells.sv
	cd $(ROOT) && verilator --cc --main --exe --timing --timescale 1ns/1ps --trace \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module ir_dump -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --Mdir $(IR)/tb/obj +define+BCP_TB_MACRO_WATCH -Itb -Itb/models \
	  rtl/*.sv tb/models/*.v $(IR)/tb/kit_cells.sv tb/bcp_tb_pkg.sv tb/bcp_tb.sv tb/ir_dump.sv > $(IR)/tb/build.log 2>&1
	cd $(ROOT) && make -s -C $(IR)/tb/obj -f Vir_dump.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(IR)/tb/build.log 2>&1
	cd $(ROOT) && $(IR)/tb/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=1.0 \
	  +dump_start_ns=$(IR_DUMP_START_NS) +dump_length_ns=$(IR_DUMP_NS) +dump_file=$(IR)/workload.vcd > $(IR)/bench.log 2>&1; \
	  grep -q "^DUMP STOP" $(IR)/bench.log && ! grep -q -e MISMATCH -e "%Error" $(IR)/bench.log
	cd $(ROOT) && python3 $(FLOW)/vsrc.py --settings signoff/bcp.toml --out $(IR) --voltage VDD=0.7
	cd $(ROOT) && mkdir -p $(BUILD)/logs && INPUT=$(BUILD)/4_5_repair.odb OUTPUT=$(IR) VCD=$(IR)/workload.vcd VCD_SCOPE=ir_dump/tb/dut \
	  $(OPENROAD) $(FLOW)/ir_placed.tcl 2>&1 | tee $(BUILD)/logs/ir.log
	cd $(ROOT) && grep -E "^(vcd|user|unannotated) |Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop" \
	  $(BUILD)/logs/ir.log > $(IR)/ir.txt

# REPEATABILITY
# One stage run again from the flow's own input database, in build/repeat/NAME, and compared with the flow's output
# (scripts/repeat_stage.sh): make -f flow/Makefile repeat NAME=route_b STAGE=6_2_route [MODE=setarch]
.PHONY: repeat
repeat:
	cd $(ROOT) && bash scripts/repeat_stage.sh $(NAME) $(STAGE) $(MODE)
