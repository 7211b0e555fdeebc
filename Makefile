# Laatzen-SPF build

TOP := spf
THREADS ?= 8
TRACKER_DEPTH ?= 44

BUILD := build
VIEWS := $(BUILD)/views
SYNTH_OUT := $(BUILD)/synth
FLOW_OUT := $(BUILD)/flow
EQUIV_OUT := $(BUILD)/equivalence

include tools/tools.mk

all: place

.DELETE_ON_ERROR:

# Sources
# design.json lists the RTL; without it the package comes first and the
# other modules follow.
ifneq ($(wildcard design.json),)
# The macros' own models are for simulation; synthesis takes their Liberty.
RTL ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
RTL ?= rtl/spf_pkg.sv $(filter-out rtl/spf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM
LEF_DIR := $(KIT_DIR)/lef

# Slow corner, RVT first, then the macros' views without power groups
VTS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# Fast corner for hold, from the clock tree on
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACRO_LIBS := $(VIEWS)/fakeregfile_64x64.lib $(VIEWS)/fakeregfile_128x64.lib
FAST_MACRO_LIBS := $(VIEWS)/fakeregfile_64x64_fast.lib $(VIEWS)/fakeregfile_128x64_fast.lib

LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeregfile_64x64.lef \
	$(LEF_DIR)/fakeregfile_128x64.lef

# GRID=first builds the first power grid and stream-table place, whose IR
# drop is the report's "before".
GRID ?= final

# Speed grade of synthesis, layout and the project's own checks: the 1 GHz
# grade's core period in ps, its limits and its testbench period. Sign-off
# judges the same layout at 900 MHz too.
CLK_PERIOD_PS ?= 1000
GRADE_LIMITS ?= signoff/spf_1g.limits.toml
GRADE_DESIGN ?= design_1g.json

export THREADS TRACKER_DEPTH KIT_DIR GRID CLK_PERIOD_PS

# Macro views
$(MACRO_LIBS) $(FAST_MACRO_LIBS) &: flow/macro_views.tcl
	tclsh flow/macro_views.tcl $(KIT_DIR) $(VIEWS)

views: $(MACRO_LIBS)

# Synthesis
SYNTH_NETLIST := $(SYNTH_OUT)/$(TOP).v

$(SYNTH_NETLIST): $(RTL) $(MACRO_LIBS) constraints/spf_func.sdc tools/synth.tcl flow/netlist_report.tcl
	rm -rf $(SYNTH_OUT)
	mkdir -p $(SYNTH_OUT)
	@echo "synthesis of $(TOP), TRACKER_DEPTH=$(TRACKER_DEPTH), log in $(SYNTH_OUT)/synth.log"
	@SYNTH_OUT=$(SYNTH_OUT) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" \
		SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_SDC=constraints/spf_func.sdc \
		$(SYNTH_CMD) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -40 $(SYNTH_OUT)/synth.log; false)
	@! grep -E '$(SYNTH_SDC_WARNING)' $(SYNTH_OUT)/synth.log
	tclsh flow/netlist_report.tcl $@ $(SYNTH_OUT)/units.txt $(LEFS)
	@cat $(SYNTH_OUT)/units.txt

synth: $(SYNTH_NETLIST)

# Layout
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) SYNTH_OUT=$(SYNTH_OUT) FLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	FLOW_LEFS="$(LEFS)" FLOW_SDC=constraints/spf_flow.sdc FLOW_NETLIST=$(SYNTH_NETLIST)

FLOORPLAN_DB := $(FLOW_OUT)/1_floorplan.odb
PLACE_DB := $(FLOW_OUT)/2_place.odb
CTS_DB := $(FLOW_OUT)/3_cts.odb

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) flow/setup.tcl flow/floorplan.tcl \
		flow/pins.tcl flow/pins_1_0.csv flow/scan_swap.tcl
	mkdir -p $(FLOW_OUT)
	@echo "floorplan, log in $(FLOW_OUT)/1_floorplan.log"
	@$(FLOW_ENV) $(PNR_CMD) -log $(FLOW_OUT)/1_floorplan.log flow/floorplan.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/1_floorplan.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/1_floorplan.log

# Placement also fails on unconstrained endpoints, illegal cells or macros and
# unconnected supply pins, and the log check on constraints that match nothing.
$(PLACE_DB): $(FLOORPLAN_DB) flow/place.tcl flow/place_checks.tcl flow/scan_stitch.tcl flow/spares.tcl flow/pdn.tcl flow/bumps.tcl \
		flow/netlist_report.tcl
	@echo "placement, log in $(FLOW_OUT)/2_place.log"
	@$(FLOW_ENV) $(PNR_CMD) -log $(FLOW_OUT)/2_place.log flow/place.tcl > /dev/null \
		|| (grep -E '^(CHECK|PLACE|FAULT)' $(FLOW_OUT)/2_place.log; tail -5 $(FLOW_OUT)/2_place.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/2_place.log
	tclsh flow/netlist_report.tcl $(FLOW_OUT)/2_place.v $(FLOW_OUT)/2_place_units.txt $(LEFS)
	@grep -E '^(PLACE|CHECK|SCAN)' $(FLOW_OUT)/2_place.log
	@tail -3 $(FLOW_OUT)/2_place_units.txt

# Clock tree and repair at both corners
$(CTS_DB): $(PLACE_DB) flow/cts.tcl
	@echo "clock tree, log in $(FLOW_OUT)/3_cts.log"
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" \
		$(PNR_CMD) -log $(FLOW_OUT)/3_cts.log flow/cts.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/3_cts.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/3_cts.log
	@grep -E '^CTS (slow|fast)' $(FLOW_OUT)/3_cts.log

cts: $(CTS_DB)

# Global route and repair on its wires, where each arrangement is judged
GROUTE_DB := $(FLOW_OUT)/4_groute.odb

$(GROUTE_DB): $(CTS_DB) flow/groute.tcl
	@echo "global route, log in $(FLOW_OUT)/4_groute.log"
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" \
		$(PNR_CMD) -log $(FLOW_OUT)/4_groute.log flow/groute.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/4_groute.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/4_groute.log
	@grep -E '^(GRT|REPAIR) (slow|fast)' $(FLOW_OUT)/4_groute.log

groute: $(GROUTE_DB)

# Figures of the arrangement at global route
arrangement: $(GROUTE_DB) flow/arrangement.tcl
	@FLOW_OUT=$(FLOW_OUT) $(PNR_CMD) -log $(FLOW_OUT)/arrangement.log flow/arrangement.tcl > /dev/null \
		|| (tail -5 $(FLOW_OUT)/arrangement.log; false)
	@grep '^ARRANGE' $(FLOW_OUT)/arrangement.log

# Detailed routing
ROUTE_DB := $(FLOW_OUT)/4_route.odb

$(ROUTE_DB): $(GROUTE_DB) flow/route.tcl
	@echo "routing, log in $(FLOW_OUT)/4_route.log"
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" \
		$(PNR_CMD) -log $(FLOW_OUT)/4_route.log flow/route.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/4_route.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/4_route.log

route: $(ROUTE_DB)

# ECO on the routed database, then the final database and its GDS
ECO_DB := $(FLOW_OUT)/5_eco.odb
FINAL_DEF := $(FLOW_OUT)/final.def
FINAL_GDS := $(FLOW_OUT)/final.gds

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl
	@echo "ECO, log in $(FLOW_OUT)/5_eco.log"
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" \
		$(PNR_CMD) -log $(FLOW_OUT)/5_eco.log flow/eco.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/5_eco.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/5_eco.log
	@grep -E '^((ROUTED|RECOVERED) (slow|fast)|ECO )' $(FLOW_OUT)/5_eco.log

$(FINAL_DEF): $(ECO_DB) flow/finish.tcl
	@echo "final database, log in $(FLOW_OUT)/6_final.log"
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" FINISH_FROM=5_eco.odb \
		$(PNR_CMD) -log $(FLOW_OUT)/6_final.log flow/finish.tcl > /dev/null \
		|| (tail -20 $(FLOW_OUT)/6_final.log; false)
	tclsh flow/check_log.tcl $(FLOW_OUT)/6_final.log
	@grep -E '^FINAL (slow|fast)' $(FLOW_OUT)/6_final.log

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	$(MAKE) --no-print-directory gds GDS_DEF=$(FINAL_DEF) GDS_OUT=$(FINAL_GDS)

eco: $(ECO_DB)

final: $(FINAL_GDS)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

# Supply feed points for sign-off, from the bump map of the placed grid
sources: $(PLACE_DB) flow/update_sources.tcl
	tclsh flow/update_sources.tcl $(FLOW_OUT)/power_sources.toml signoff/spf_block.toml

# Checks
# The early run's reports go beside the layout folder, away from the sign-off run's.
EARLY_OUT ?= $(dir $(FLOW_OUT))early
EARLY_CONFIG ?= signoff/spf.toml

early: $(PLACE_DB)
	signoff run $(EARLY_CONFIG) --early $(FLOW_OUT)/2_place.def --out $(EARLY_OUT) -j $(THREADS)

floorplan-check: $(PLACE_DB)
	@$(FLOW_ENV) $(PNR_CMD) -log $(FLOW_OUT)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
		status=$$?; grep -vE '^(read |wrote |generated-by|\[INFO)' $(FLOW_OUT)/check_floorplan.log; exit $$status

# The check must fail on a placed design that breaks its targets.
floorplan-check-bad: $(PLACE_DB)
	@! $(FLOW_ENV) CHECK_CASE=tests/cases/check_floorplan_bad.tcl \
		$(PNR_CMD) -log $(FLOW_OUT)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(FAULT|CHECK)' $(FLOW_OUT)/check_floorplan_bad.log
	@grep '^FAULT scan flop .* is on no chain, stitched to no other register' $(FLOW_OUT)/check_floorplan_bad.log \
		| grep -qv 'FAULT scan flop spare_' || { echo "no fault: a functional flop on no chain"; exit 1; }
	@for fault in '^FAULT spare spare_0_flop1 of the table is not in the design' \
		'^FAULT spare_0_flop2 .* is missing from the spare table' '^CHECK FAIL'; do \
		grep -q "$$fault" $(FLOW_OUT)/check_floorplan_bad.log || { echo "no fault: $$fault"; exit 1; }; done

# The placement checks must fail on a database with a fault of each kind.
place-check-bad: $(PLACE_DB)
	@! $(FLOW_ENV) CHECK_CASE=tests/cases/place_bad.tcl \
		$(PNR_CMD) -log $(FLOW_OUT)/check_placed_bad.log flow/check_placed.tcl > /dev/null
	@grep -E '^(FAULT|CHECK|MACRO .* (overlaps|faults))' $(FLOW_OUT)/check_placed_bad.log
	@for fault in '^FAULT unclocked register pin .*/CLK (open)$$' '^FAULT spare spare_0_flop1 of the table is not in the design' \
		'^FAULT spare_0_flop2 .* is missing from the spare table'; do \
		grep -q "$$fault" $(FLOW_OUT)/check_placed_bad.log || { echo "no fault: $$fault"; exit 1; }; done
	@! tclsh flow/check_log.tcl $(FLOW_OUT)/check_placed_bad.log

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real build folder with its inputs one level down. The scan
# outputs leave both designs, and scan_en is held low.
space := $(subst ,, )
comma := ,

equivalence: $(PLACE_DB) tools/equivalence.yaml.in flow/drop_port.tcl
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/ref
	$(EQUIV_REF_CMD) --top $(TOP) -G TRACKER_DEPTH=$(TRACKER_DEPTH) \
		$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(EQUIV_OUT)/ref/ref.v $(RTL) \
		> $(EQUIV_OUT)/ref.log 2>&1 || (cat $(EQUIV_OUT)/ref.log; false)
	tclsh flow/drop_port.tcl $(FLOW_OUT)/2_place.v $(EQUIV_OUT)/net/$(TOP).v scan_out
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(abspath $(MACRO_LIBS))))|' \
		-e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml.in > $(EQUIV_OUT)/job.yaml
	cd $$(realpath $(EQUIV_OUT)) && $(EQUIV_CMD) job.yaml

# Pictures
picture: runs/spf.png

runs/spf.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(FINAL_DEF) IMAGE=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	test -s $@

# IR drop maps of a sign-off run, one a rail, on the die of that run's layout
DROP_MAP_DIR ?= $(BUILD)/signoff/$(TOP)/ir
DROP_MAP_OUT ?= runs
DROP_MAP_DEF ?= $(DROP_MAP_DIR)/../layout/final.def

drop-maps: flow/drop_map.py
	@mkdir -p $(DROP_MAP_OUT)
	@for rail in VDD VSS; do \
		python3 flow/drop_map.py --rail $$rail --def $(DROP_MAP_DEF) $(DROP_MAP_DIR)/$$rail.voltage.csv \
			$(DROP_MAP_OUT)/ir_drop_$$rail.png || exit 1; done

.PHONY: drop-maps

# Protocol models in Murphi, run by hand and not in CI (about ten minutes)
model:
	sh model/run_models.sh $(BUILD)/model

.PHONY: model

# Seed and clock regression of the testbench, outside CI
# Every configured run of design.json at 64 further seeds, both core periods
# and four pclk periods, with the pclk phase drawn from the seed (6,144 runs,
# about 20 minutes at 10 jobs). The testbench is built in Verilator, the
# simulator that sign-off runs it in, with the kit cells' functions from
# tb/kit_cells.sv. Its C++ is compiled without optimization, since one
# function of the testbench takes half an hour to optimize. REGRESSION_PATCH
# plants a patch of tests/cases in a copy.
REGRESSION_OUT ?= $(BUILD)/regression
REGRESSION_JOBS ?= 10
REGRESSION_SEEDS ?= 101-164
REGRESSION_ARGS ?=
REGRESSION_PATCH ?=
REGRESSION_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
REGRESSION_BUILD = $(REGRESSION_OUT)/build$(if $(REGRESSION_PATCH),_$(basename $(notdir $(REGRESSION_PATCH))))

$(REGRESSION_BUILD)/bench: tb/kit_cells.sv $(REGRESSION_BENCH_FILES) $(REGRESSION_PATCH)
	rm -rf $(REGRESSION_BUILD)
	mkdir -p $(REGRESSION_BUILD)/src
	tar cf - tb/kit_cells.sv $(REGRESSION_BENCH_FILES) | tar xf - -C $(REGRESSION_BUILD)/src
	$(if $(REGRESSION_PATCH),patch -s -d $(REGRESSION_BUILD)/src -p1 < $(REGRESSION_PATCH))
	cd $(REGRESSION_BUILD)/src && verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
		-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--top-module $(call DESIGN_FIELD,d["bench"]["top"]) -Itb -Irtl -Irtl/macros --Mdir ../obj --prefix Vbench \
		-o bench --output-groups $(THREADS) tb/kit_cells.sv $(REGRESSION_BENCH_FILES) > ../build.log 2>&1 \
		|| { tail -20 ../build.log; exit 1; }
	$(MAKE) -s -C $(REGRESSION_BUILD)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
		OBJCACHE= > $(REGRESSION_BUILD)/compile.log 2>&1 || { tail -20 $(REGRESSION_BUILD)/compile.log; exit 1; }
	cp $(REGRESSION_BUILD)/obj/bench $@

regression-bench: $(REGRESSION_BUILD)/bench

regression: $(REGRESSION_BUILD)/bench scripts/regression.py
	python3 scripts/regression.py --design design.json --bench $(REGRESSION_BUILD)/bench \
		--out $(REGRESSION_OUT)/$(or $(REGRESSION_NAME),run) --seeds $(REGRESSION_SEEDS) \
		--jobs $(REGRESSION_JOBS) $(REGRESSION_ARGS)

# The regression must fail with a planted fault: the seed-10 configuration's run
# at 16 seeds and both periods, with merged pairs split across the crossing.
regression-bad: scripts/regression.py tests/cases/fault_seq_only_pair_split.patch
	$(MAKE) regression-bench REGRESSION_PATCH=tests/cases/fault_seq_only_pair_split.patch
	! python3 scripts/regression.py --design design.json \
		--bench $(REGRESSION_OUT)/build_fault_seq_only_pair_split/bench --out $(REGRESSION_OUT)/bad \
		--runs 7 --seeds 101-116 --pclk 10.0 --jobs $(REGRESSION_JOBS) > $(REGRESSION_OUT)/bad.log
	@tail -1 $(REGRESSION_OUT)/bad.log
	@grep -q '^FAIL .* cycle [0-9]' $(REGRESSION_OUT)/bad.log

.PHONY: regression regression-bench regression-bad

# Continuous integration: every step, with a tally as the last line
ci:
	bash scripts/ci.sh

# Sign-off from a clean build: the layout to GDS, the whole sign-off run and
# the project's own checks, with a tally as the last line. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(VIEWS) $(SYNTH_OUT) $(FLOW_OUT) $(EQUIV_OUT)

.PHONY: all views synth floorplan place cts groute arrangement route eco final signoff sources early floorplan-check floorplan-check-bad place-check-bad equivalence ci \
	picture clean

# Macro power: each instance counts the specification's figure and nothing
# from its Liberty view, on the placed database unless MACRO_POWER_DB names
# another, with its logs in MACRO_POWER_OUT
MACRO_POWER_DB ?= $(PLACE_DB)
MACRO_POWER_OUT ?= $(FLOW_OUT)
MACRO_POWER_ENV = $(FLOW_ENV) CHECK_LIMITS=$(GRADE_LIMITS) CHECK_DB=$(MACRO_POWER_DB) CHECK_OUT=$(MACRO_POWER_OUT)

macro-power-check: $(MACRO_POWER_DB) scripts/check_macro_power.tcl
	@mkdir -p $(MACRO_POWER_OUT)
	@$(MACRO_POWER_ENV) \
		$(PNR_CMD) -log $(MACRO_POWER_OUT)/check_macro_power.log scripts/check_macro_power.tcl > /dev/null; \
		status=$$?; grep -E '^(database|instance|u_|FAULT|CHECK)' $(MACRO_POWER_OUT)/check_macro_power.log; exit $$status

# The check must fail on the kit's own views, which charge every clock edge.
macro-power-check-bad: $(MACRO_POWER_DB) scripts/check_macro_power.tcl
	@mkdir -p $(MACRO_POWER_OUT)
	@! $(MACRO_POWER_ENV) \
		FLOW_LIBS="$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib" \
		$(PNR_CMD) -log $(MACRO_POWER_OUT)/check_macro_power_bad.log scripts/check_macro_power.tcl > /dev/null
	@grep -E '^(FAULT|CHECK)' $(MACRO_POWER_OUT)/check_macro_power_bad.log
	@grep -q '^CHECK FAIL' $(MACRO_POWER_OUT)/check_macro_power_bad.log

# IR drop, on the placed database unless IR_DB and IR_NETLIST name another
# The database's netlist runs the testbench's workload with the kit's cell
# models, copied for each threshold voltage, and its nets' activity over the
# sustained window gives the cell power.
IR_OUT := $(BUILD)/ir
IR_SIM := $(IR_OUT)/sim
IR_DB ?= $(PLACE_DB)
IR_NETLIST ?= $(FLOW_OUT)/2_place.v
CELL_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
	SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(KIT_DIR)/verilog/stdcell/empty.v
# The testbench of the design JSON that BENCH_JSON names
BENCH_JSON ?= $(GRADE_DESIGN)
DESIGN_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_JSON)")); print($(1))')
BENCH := $(call DESIGN_FIELD," ".join(d["bench"]["files"]))
BENCH_TOP := $(call DESIGN_FIELD,d["bench"]["top"])
BENCH_TIMESCALE := $(call DESIGN_FIELD,d["bench"]["timescale"])
PERIOD_NS := $(call DESIGN_FIELD,d["clocks"][0]["period_ns"])

$(IR_SIM)/cells.v: $(CELL_MODELS)
	mkdir -p $(IR_SIM)
	for vt in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

$(IR_SIM)/workload.log: $(IR_DB) $(IR_SIM)/cells.v $(BENCH) $(wildcard rtl/macros/*.sv)
	$(if $(SIM_DUMP_CMD),,$(error SIM_DUMP_CMD is not set in tools/tools.mk))
	@echo "workload on $(IR_NETLIST), log in $@"
	@$(SIM_DUMP_CMD) $(IR_SIM)/activity.vcd $(IR_SIM)/cells.v $(IR_NETLIST) \
		$(wildcard rtl/macros/*.sv) rtl/spf_pkg.sv $(BENCH) +test=workload +seed=1 +period_ns=$(PERIOD_NS) \
		> $@.run 2>&1 || (tail -20 $@.run; false)
	@grep -E '^(FIGURE|BENCH)' $@.run
	@grep -q '^BENCH PASS' $@.run
	mv $@.run $@

IR_LIMITS ?= $(GRADE_LIMITS)
IR_ENV = $(FLOW_ENV) FLOW_SDC=constraints/spf_func.sdc IR_LIMITS=$(IR_LIMITS) IR_DB=$(IR_DB) \
	IR_ACTIVITY=$(IR_SIM)/activity.vcd IR_ACTIVITY_LOG=$(IR_SIM)/workload.log IR_SCOPE=$(BENCH_TOP)/dut

IR_SOURCES ?= signoff/spf_block.toml
IR_NOMINAL ?= nominal

ir: $(IR_SIM)/workload.log flow/ir.tcl
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) IR_OUT=$(IR_OUT)/$(IR_NOMINAL) IR_SOURCES=$(IR_SOURCES) \
		$(PNR_CMD) -log $(IR_OUT)/$(IR_NOMINAL).log flow/ir.tcl > /dev/null; status=$$?; \
		grep -E '^(IR |CHECK)' $(IR_OUT)/$(IR_NOMINAL).log; \
		[ $$status -eq 0 ] || tail -5 $(IR_OUT)/$(IR_NOMINAL).log; exit $$status

# Every registration of the block on the bump array: phases in steps of
# 12.5 um and the mirrored copies, reported one line each with the worst.
IR_REGISTRATIONS_RUN ?= registrations

ir-registrations: $(IR_SIM)/workload.log flow/ir.tcl
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) IR_OUT=$(IR_OUT)/$(IR_REGISTRATIONS_RUN) IR_SOURCES=$(IR_SOURCES) IR_SPLIT=0 IR_REGISTRATIONS=1 \
		$(PNR_CMD) -log $(IR_OUT)/$(IR_REGISTRATIONS_RUN).log flow/ir.tcl > /dev/null; status=$$?; \
		grep -E '^IR (VDD|VSS) worst |^IR registration|^CHECK' $(IR_OUT)/$(IR_REGISTRATIONS_RUN).log | cut -c 1-200; \
		[ $$status -eq 0 ] || tail -5 $(IR_OUT)/$(IR_REGISTRATIONS_RUN).log; exit $$status

.PHONY: macro-power-check macro-power-check-bad ir ir-registrations

# Any layout script in the flow's setting, at both corners: make tcl SCRIPT=FILE
tcl:
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" $(PNR_CMD) $(SCRIPT)

.PHONY: tcl

# Netlist checks in the simulator
# Scan shift through every chain and the four-state reset, on the placed
# netlist or on the one that NETLIST names. Each bad target breaks a copy of
# the netlist with its case from tests/cases/, and the check must fail on it.
NETLIST ?= $(FLOW_OUT)/2_place.v
SCAN_LOG ?= $(FLOW_OUT)/2_place.log
SIMCHECK_OUT := $(BUILD)/simchecks
SCAN_RUN ?= scan_shift
RESET_RUN ?= reset_sim

# $(call netlist_sim,BENCH,LOG,TAG,PLUSARGS): the run passes only with exit 0
# and its TAG PASS line.
define netlist_sim
	@test -r $(NETLIST) || { echo "$(3) FAIL cannot read $(NETLIST)"; exit 1; }
	@$(NETLIST_SIM_CMD) $(1) $(IR_SIM)/cells.v $(NETLIST) $(wildcard rtl/macros/*.sv) tb/$(1).sv $(4) \
		> $(2) 2>&1; status=$$?; \
	grep -E '^$(3) ' $(2); \
	if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2); then exit 0; fi; \
	grep -q '^$(3) FAIL' $(2) || { tail -20 $(2); echo "$(3) FAIL simulator exit $$status, no result, log in $(2)"; }; \
	exit 1
endef

# The spare flops of the placement's table are on no chain and are left out
# of the count.
SPARE_TABLE ?= $(FLOW_OUT)/spares.csv

scan-shift: $(IR_SIM)/cells.v scripts/scan_chains.tcl
	@mkdir -p $(SIMCHECK_OUT)
	@tclsh scripts/scan_chains.tcl $(NETLIST) $(SCAN_LOG) $(SIMCHECK_OUT)/$(SCAN_RUN).args $(SPARE_TABLE)
	$(call netlist_sim,spf_scan_shift_tb,$(SIMCHECK_OUT)/$(SCAN_RUN).log,SCAN,-f $(SIMCHECK_OUT)/$(SCAN_RUN).args)

scan-shift-bad: $(IR_SIM)/cells.v tests/cases/scan_chain_swap.tcl scripts/netlist_edit.tcl
	@mkdir -p $(SIMCHECK_OUT)
	tclsh tests/cases/scan_chain_swap.tcl $(NETLIST) $(SIMCHECK_OUT)/scan_chain_swap.v
	@! $(MAKE) --no-print-directory scan-shift NETLIST=$(SIMCHECK_OUT)/scan_chain_swap.v SCAN_RUN=scan_shift_bad
	@grep -qE '^SCAN FAIL chain [0-9]+: ' $(SIMCHECK_OUT)/scan_shift_bad.log

# A functional flop bypassed on its chain must leave the count short.
scan-shift-off-chain-bad: $(IR_SIM)/cells.v tests/cases/scan_flop_bypass.tcl scripts/netlist_edit.tcl
	@mkdir -p $(SIMCHECK_OUT)
	tclsh tests/cases/scan_flop_bypass.tcl $(NETLIST) $(SIMCHECK_OUT)/scan_flop_bypass.v
	@! $(MAKE) --no-print-directory scan-shift NETLIST=$(SIMCHECK_OUT)/scan_flop_bypass.v SCAN_RUN=scan_shift_off_chain_bad
	@grep -qE '^SCAN FAIL the chains hold [0-9]+ flops, the netlist has [0-9]+ scan flops' \
		$(SIMCHECK_OUT)/scan_shift_off_chain_bad.log

reset-sim: $(IR_SIM)/cells.v
	@mkdir -p $(SIMCHECK_OUT)
	$(call netlist_sim,spf_reset_tb,$(SIMCHECK_OUT)/$(RESET_RUN).log,RESET,)

reset-sim-bad: $(IR_SIM)/cells.v tests/cases/reset_lost.tcl scripts/netlist_edit.tcl
	@mkdir -p $(SIMCHECK_OUT)
	tclsh tests/cases/reset_lost.tcl $(NETLIST) $(SIMCHECK_OUT)/reset_lost.v
	@! $(MAKE) --no-print-directory reset-sim NETLIST=$(SIMCHECK_OUT)/reset_lost.v RESET_RUN=reset_sim_bad
	@grep -qE '^RESET FAIL .*apb_pslverr x after reset' $(SIMCHECK_OUT)/reset_sim_bad.log

.PHONY: scan-shift scan-shift-bad scan-shift-off-chain-bad reset-sim reset-sim-bad

# Four-state crossings of clk and pclk on the RTL
# The bench turns each crossing source to X for a clk period after every
# change, which sign-off's bench check forbids because it reaches inside the
# design. Each core period runs at every pclk phase, and a run passes only
# with exit 0 and its CROSSING PASS line. The bad target puts the
# unqualified configuration reload back into a copy of the RTL, and every
# run must then fail on the configuration register in a reload case.
CROSSING_OUT := $(BUILD)/crossing
CROSSING_RTL ?= $(call DESIGN_FIELD," ".join(d["files"]))
CROSSING_PERIODS := 1.1111 1.0
CROSSING_PHASES := 0.05 0.37 0.53 0.78 0.91
CROSSING_RUN ?= crossing_sim

crossing-sim: $(IR_SIM)/cells.v
	@mkdir -p $(CROSSING_OUT)
	@failed=0; for period in $(CROSSING_PERIODS); do for phase in $(CROSSING_PHASES); do \
		log=$(CROSSING_OUT)/$(CROSSING_RUN)_$${period}_$${phase}.log; \
		$(NETLIST_SIM_CMD) spf_crossing_tb $(IR_SIM)/cells.v $(CROSSING_RTL) tb/spf_crossing_tb.sv \
			+period_ns=$$period +pclk_phase=$$phase > $$log 2>&1; status=$$?; \
		result=$$(grep -E '^CROSSING (PASS|FAIL)' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "$$result" ] && echo "$$result" | grep -q '^CROSSING PASS'; then \
			echo "$$period ns, phase $$phase: $$result"; \
		else \
			failed=1; \
			echo "$$period ns, phase $$phase: $${result:-CROSSING FAIL simulator exit $$status, no result}, log in $$log"; \
		fi; \
	done; done; exit $$failed

crossing-sim-bad: $(IR_SIM)/cells.v tests/cases/fault_config_reload_unqualified.patch
	@rm -rf $(CROSSING_OUT)/bad $(CROSSING_OUT)/crossing_sim_bad_*.log && mkdir -p $(CROSSING_OUT)/bad
	@cp -r rtl $(CROSSING_OUT)/bad/rtl
	@patch -s -p1 -d $(CROSSING_OUT)/bad < tests/cases/fault_config_reload_unqualified.patch
	@! $(MAKE) --no-print-directory crossing-sim CROSSING_RUN=crossing_sim_bad \
		CROSSING_RTL="$(addprefix $(CROSSING_OUT)/bad/,$(call DESIGN_FIELD," ".join(d["files"])))"
	@for period in $(CROSSING_PERIODS); do for phase in $(CROSSING_PHASES); do \
		log=$(CROSSING_OUT)/crossing_sim_bad_$${period}_$${phase}.log; \
		grep -qE '^CROSSING FAIL cfg took X .* in case reload_' $$log \
			|| { echo "crossing-sim-bad: no reload case took X in $$log"; exit 1; }; \
	done; done

.PHONY: crossing-sim crossing-sim-bad

# Table rates at the register files' own enables (DR-9)
# The workload runs on the RTL with a monitor bound into every register file,
# which sign-off's testbench leaves out because it reaches inside the design,
# and the testbench compares the counts with the rates from the port events.
# The bad target runs the same on a copy of the RTL with a pending bank
# written twice a request, and must fail.
MACRO_RATES_OUT := $(BUILD)/macro_rates
MACRO_RATES_RTL ?= $(call DESIGN_FIELD," ".join(d["files"]))
MACRO_RATES_RUN ?= macro_rates

macro-rates: $(IR_SIM)/cells.v
	@mkdir -p $(MACRO_RATES_OUT)
	@$(NETLIST_SIM_CMD) $(BENCH_TOP) $(IR_SIM)/cells.v $(MACRO_RATES_RTL) $(BENCH) tb/spf_macro_monitor.sv \
		+test=workload +seed=1 +period_ns=$(PERIOD_NS) > $(MACRO_RATES_OUT)/$(MACRO_RATES_RUN).log 2>&1; status=$$?; \
	grep -E '^(FIGURE (stream|pending)_|BENCH)' $(MACRO_RATES_OUT)/$(MACRO_RATES_RUN).log; \
	[ $$status -eq 0 ] && grep -q '^FIGURE pending_macro_writes_per_cycle' $(MACRO_RATES_OUT)/$(MACRO_RATES_RUN).log \
		&& grep -q '^BENCH PASS' $(MACRO_RATES_OUT)/$(MACRO_RATES_RUN).log

macro-rates-bad: $(IR_SIM)/cells.v tests/cases/fault_pending_write_twice.patch
	@rm -rf $(MACRO_RATES_OUT)/bad && mkdir -p $(MACRO_RATES_OUT)/bad
	@cp -r rtl $(MACRO_RATES_OUT)/bad/rtl
	@patch -s -p1 -d $(MACRO_RATES_OUT)/bad < tests/cases/fault_pending_write_twice.patch
	@! $(MAKE) --no-print-directory macro-rates MACRO_RATES_RUN=macro_rates_bad \
		MACRO_RATES_RTL="$(addprefix $(MACRO_RATES_OUT)/bad/,$(call DESIGN_FIELD," ".join(d["files"])))"
	@grep -q 'pending banks written .* at the macros' $(MACRO_RATES_OUT)/macro_rates_bad.log

.PHONY: macro-rates macro-rates-bad

# GDS
# The cells come from the kit's GDS of each threshold voltage. The kit has no
# layout for the register files, so they are drawn from their LEF.
GDS_DEF ?= $(FLOW_OUT)/final.def
GDS_OUT ?= $(GDS_DEF:.def=.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_ONLY_MACROS := fakeregfile_64x64 fakeregfile_128x64
GDS_MERGE = $(KLAYOUT_PYTHON) flow/gds_merge.py --tech $(KIT_DIR)/KLayout/asap7.lyt --abstract $(LEF_ONLY_MACROS)

# $(call need,FILE,TARGET): stop when an input is missing
need = test -f $(1) || { echo "$(2): $(1) is missing"; exit 1; }

# Release 3.0's final DEF, whose masks release 3.1 kept. Release 3.1's sign-off
# checked that its rebuilt layout equalled it byte for byte, with a copy with
# one cell moved as the failing case. Release 3.2 is a new layout, so the
# check is no longer part of make signoff.
BASE_DEF_SHA256 := 1ca7cbf65cac1ed46a838fe4a7cf440bd35e5c8307f23dd926d143b90c70ed9d
BASE_DEF ?= $(FINAL_DEF)

base-def-check:
	@$(call need,$(BASE_DEF),base-def-check)
	@sha=$$(sha256sum $(BASE_DEF) | cut -d ' ' -f 1); \
	if [ "$$sha" = "$(BASE_DEF_SHA256)" ]; then \
		echo "CHECK PASS: $(BASE_DEF) equals release 3.0's final DEF (sha256 $$sha)"; \
	else \
		echo "CHECK FAIL: $(BASE_DEF) has sha256 $$sha, release 3.0's final DEF $(BASE_DEF_SHA256)"; exit 1; \
	fi

base-def-check-bad:
	@$(call need,$(BASE_DEF),base-def-check-bad)
	@mkdir -p $(BUILD)/checks
	@awk '!moved && match($$0, / PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11); \
		$$0 = substr($$0, 1, RSTART + 9) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = 1 } { print }' \
		$(BASE_DEF) > $(BUILD)/checks/moved_cell.def
	@! cmp -s $(BASE_DEF) $(BUILD)/checks/moved_cell.def || { echo "base-def-check-bad: the copy was not changed"; exit 1; }
	@! $(MAKE) -s base-def-check BASE_DEF=$(BUILD)/checks/moved_cell.def

.PHONY: base-def-check base-def-check-bad

# The GDS and the hand-off views are taken from the layout as it stands, and
# never start the flow.
gds: flow/gds_merge.py
	@$(call need,$(GDS_DEF),gds)
	@mkdir -p $(dir $(GDS_OUT))
	@echo "GDS of $(GDS_DEF), log in $(GDS_OUT).log"
	@$(GDS_MERGE) --top $(TOP) --lef $(LEFS) --gds $(CELL_GDS) --def $(GDS_DEF) --out $(GDS_OUT) \
		> $(GDS_OUT).log 2>&1 || { tail -5 $(GDS_OUT).log; exit 1; }
	@grep '^GDS' $(GDS_OUT).log

# The merge must fail on a DEF whose vias the reader drops, which the test
# case's routing loses without the technology LEF, and on a cell without a
# layout.
GDS_CHECK_OUT := $(BUILD)/handoff/gds_check_bad

gds-check-bad: flow/gds_merge.py tests/cases/gds_lef_vias.def
	@$(call need,$(FLOW_OUT)/2_place.def,gds-check-bad)
	@mkdir -p $(GDS_CHECK_OUT)
	@$(GDS_MERGE) --top gds_lef_vias --lef $(LEFS) --gds $(CELL_GDS) --def tests/cases/gds_lef_vias.def \
		--out $(GDS_CHECK_OUT)/vias.gds > $(GDS_CHECK_OUT)/vias.log 2>&1 || { cat $(GDS_CHECK_OUT)/vias.log; exit 1; }
	@! $(GDS_MERGE) --top gds_lef_vias --lef $(filter-out %/asap7_tech_1x_201209.lef,$(LEFS)) --gds $(CELL_GDS) \
		--def tests/cases/gds_lef_vias.def --out $(GDS_CHECK_OUT)/vias_lost.gds > $(GDS_CHECK_OUT)/vias_lost.log 2>&1
	@grep '^GDS FAIL' $(GDS_CHECK_OUT)/vias_lost.log
	@! $(GDS_MERGE) --top $(TOP) --lef $(LEFS) --gds $(filter-out %_SL_220121a.gds,$(CELL_GDS)) \
		--def $(FLOW_OUT)/2_place.def --out $(GDS_CHECK_OUT)/no_slvt.gds > $(GDS_CHECK_OUT)/no_slvt.log 2>&1
	@grep '^GDS FAIL' $(GDS_CHECK_OUT)/no_slvt.log | cut -c 1-100
	@grep -q '^GDS FAIL: [0-9]* cells without a layout' $(GDS_CHECK_OUT)/no_slvt.log

# Hand-off views
# Each corner's timing model is written in a session of its own with only that
# corner's libraries loaded. With several loaded, the fast model would take the
# slow clock-to-output, which hides hold misses at the top. The register files
# have a typical view alone, which every corner takes. Set HANDOFF_TREE=0 for a
# database without a clock tree. The spare table of the placement stage goes
# with the views, for the next metal-only ECO.
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_DB ?= $(FLOW_OUT)/final.odb
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_TREE ?= 1
HANDOFF_ENV = $(FLOW_ENV) FLOW_FAST_LIBS= HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_TREE=$(HANDOFF_TREE) HANDOFF_TIMING=$(PNR_MODEL_TIMING)

# The SPEF view, which the models are timed on, is extracted by OpenROAD as
# sign-off extracts it. The layout tool's extraction differs from sign-off's.
HANDOFF_RC_CMD = openroad -no_init -no_splash -exit -threads $(THREADS)

# $(call handoff_step,LOG,SETTINGS[,COMMAND])
handoff_step = $(HANDOFF_ENV) $(2) $(or $(3),$(PNR_CMD)) -log $(HANDOFF_OUT)/$(1).log flow/handoff.tcl > /dev/null \
	|| { grep -E '^(HANDOFF|FAULT|CHECK)' $(HANDOFF_OUT)/$(1).log; tail -5 $(HANDOFF_OUT)/$(1).log; exit 1; }

handoff: $(MACRO_LIBS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) flow/handoff.tcl flow/gds_merge.py $(PNR_MODEL_TIMING)
	@$(call need,$(HANDOFF_DB),handoff)
	@$(call need,$(HANDOFF_DEF),handoff)
	@$(call need,$(dir $(HANDOFF_DB))spares.csv,handoff)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	cp $(dir $(HANDOFF_DB))spares.csv $(HANDOFF_OUT)/$(TOP)_spares.csv
	@$(GDS_MERGE) --top $(TOP) --lef $(LEFS) --gds $(CELL_GDS) --def $(HANDOFF_DEF) --out $(HANDOFF_OUT)/$(TOP).gds \
		> $(HANDOFF_OUT)/gds.log 2>&1 || { tail -5 $(HANDOFF_OUT)/gds.log; exit 1; }
	@$(call handoff_step,layout,HANDOFF_STEP=layout)
	@$(call handoff_step,parasitics,HANDOFF_STEP=parasitics FLOW_LIBS=,$(HANDOFF_RC_CMD))
	@$(call handoff_step,sdc_func,HANDOFF_STEP=sdc HANDOFF_MODE=func)
	@$(call handoff_step,sdc_shift,HANDOFF_STEP=sdc HANDOFF_MODE=shift)
	@$(call handoff_step,model_slow,HANDOFF_STEP=model HANDOFF_CORNER=slow FLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)")
	@$(call handoff_step,model_typical,HANDOFF_STEP=model HANDOFF_CORNER=typical FLOW_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)")
	@$(call handoff_step,model_fast,HANDOFF_STEP=model HANDOFF_CORNER=fast FLOW_LIBS="$(FAST_LIBS) $(MACRO_LIBS)")
	@for log in sdc_func sdc_shift model_slow model_typical model_fast; do \
		tclsh flow/check_log.tcl $(HANDOFF_OUT)/$$log.log || exit 1; done
	@$(call handoff_step,check,HANDOFF_STEP=check FLOW_LIBS=)
	@grep -h '^GDS' $(HANDOFF_OUT)/gds.log
	@grep -hE '^(HANDOFF|CHECK)' $(HANDOFF_OUT)/layout.log $(HANDOFF_OUT)/parasitics.log $(HANDOFF_OUT)/sdc_*.log \
		$(HANDOFF_OUT)/model_*.log $(HANDOFF_OUT)/check.log

# The check of the views must fail on a database that they no longer match.
handoff-check-bad: tests/cases/handoff_bad.tcl
	@$(call need,$(HANDOFF_OUT)/$(TOP).lef,handoff-check-bad)
	@! $(HANDOFF_ENV) FLOW_LIBS= HANDOFF_STEP=check CHECK_CASE=tests/cases/handoff_bad.tcl \
		$(PNR_CMD) -log $(HANDOFF_OUT)/check_bad.log flow/handoff.tcl > /dev/null
	@grep -E '^(FAULT|CHECK)' $(HANDOFF_OUT)/check_bad.log
	@grep -q '^CHECK FAIL' $(HANDOFF_OUT)/check_bad.log

# The abstract must equal release 1.0's pins in the committed table, and the
# comparison must fail on a copy with one pin moved.
PIN_TABLE := flow/pins_1_0.csv

handoff-pin-check: scripts/compare_pins.py $(PIN_TABLE)
	@$(call need,$(HANDOFF_OUT)/$(TOP).lef,handoff-pin-check)
	python3 scripts/compare_pins.py --top $(TOP) $(PIN_TABLE) $(HANDOFF_OUT)/$(TOP).lef

handoff-pin-check-bad: scripts/compare_pins.py tests/cases/lef_move_pin.py $(PIN_TABLE)
	@$(call need,$(HANDOFF_OUT)/$(TOP).lef,handoff-pin-check-bad)
	python3 tests/cases/lef_move_pin.py $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/moved.lef 'st0_data[0]'
	@! python3 scripts/compare_pins.py --top $(TOP) $(PIN_TABLE) $(HANDOFF_OUT)/moved.lef > $(HANDOFF_OUT)/moved.log
	@grep -E '^PINCHECK (FAIL|pin)' $(HANDOFF_OUT)/moved.log
	@grep -q '^PINCHECK pin st0_data\[0\] differs' $(HANDOFF_OUT)/moved.log

# The minimum period of clk in each model must be the period less sign-off's
# worst setup path between registers, register files and clock gates of clk at
# that corner, within 5 ps. The models do not depend on the period, so either
# speed grade's sign-off serves. The check must fail on a copy of the SS model
# with release 3.0's 996.4 ps.
MODEL_PERIOD_SIGNOFF ?= $(BUILD)/signoff/spf_1g
MODEL_PERIOD_DIR ?= $(HANDOFF_OUT)
MODEL_PERIOD_TOLERANCE_PS := 5
# $(call model_period_check,SLOW_MODEL)
model_period_check = python3 scripts/check_model_period.py --signoff $(MODEL_PERIOD_SIGNOFF) \
	--tolerance-ps $(MODEL_PERIOD_TOLERANCE_PS) --corner slow SS $(1) \
	--corner typical TT $(MODEL_PERIOD_DIR)/$(TOP)_typical.lib --corner fast FF $(MODEL_PERIOD_DIR)/$(TOP)_fast.lib

model-period-check: scripts/check_model_period.py scripts/liberty_arcs.py
	@$(call model_period_check,$(MODEL_PERIOD_DIR)/$(TOP)_slow.lib)

model-period-check-bad: scripts/check_model_period.py scripts/liberty_arcs.py tests/cases/model_period_bad.py
	@$(call need,$(MODEL_PERIOD_DIR)/$(TOP)_slow.lib,model-period-check-bad)
	@mkdir -p $(HANDOFF_OUT)
	@python3 tests/cases/model_period_bad.py $(MODEL_PERIOD_DIR)/$(TOP)_slow.lib $(HANDOFF_OUT)/$(TOP)_slow_bad.lib 996.4
	@! $(call model_period_check,$(HANDOFF_OUT)/$(TOP)_slow_bad.lib) > $(HANDOFF_OUT)/model_period_bad.log
	@cat $(HANDOFF_OUT)/model_period_bad.log
	@grep -q '^PERIOD slow: clk minimum_period 996.4 ps .*, FAIL$$' $(HANDOFF_OUT)/model_period_bad.log
	@tail -1 $(HANDOFF_OUT)/model_period_bad.log | grep -q '^PERIOD FAIL'

.PHONY: gds gds-check-bad handoff handoff-check-bad handoff-pin-check handoff-pin-check-bad model-period-check \
	model-period-check-bad

# Pin table of the integration notes, from the pins as placed
PIN_TABLE_DEF ?= $(FINAL_DEF)

pin-table: scripts/pin_table.py
	@$(call need,$(PIN_TABLE_DEF),pin-table)
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --out doc/integration_pins.rst

.PHONY: pin-table

# Timing summary of a sign-off run, written into the docs
TIMING_SUMMARY_FROM ?= build/signoff/spf
TIMING_SUMMARY_CONFIG ?= signoff/spf.toml
TIMING_SUMMARY_BASELINE ?=

TIMING_SUMMARY_OUT ?= doc/timing_summary.rst

timing-summary: scripts/timing_summary.py
	python3 scripts/timing_summary.py $(TIMING_SUMMARY_FROM) --config $(TIMING_SUMMARY_CONFIG) \
		$(if $(TIMING_SUMMARY_BASELINE),--baseline $(TIMING_SUMMARY_BASELINE)) --out $(TIMING_SUMMARY_OUT)

.PHONY: timing-summary

# Clock skew and insertion delay at both corners, and against the check log
# that CLOCK_REFERENCE names where it is set
CHECK_DB ?= $(FLOW_OUT)/final.odb
CLOCK_CHECK_OUT ?= $(FLOW_OUT)
CLOCK_REFERENCE_ENV = $(if $(CLOCK_REFERENCE),CLOCK_REFERENCE=$(CLOCK_REFERENCE) CLOCK_REFERENCE_WINDOW=$(CLOCK_REFERENCE_WINDOW))

clock-check: scripts/check_clock.tcl
	@$(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" CHECK_DB=$(CHECK_DB) $(CLOCK_REFERENCE_ENV) \
		$(PNR_CMD) -log $(CLOCK_CHECK_OUT)/check_clock.log scripts/check_clock.tcl > /dev/null; \
		status=$$?; grep -E '^(CLOCK|FAULT|CHECK)' $(CLOCK_CHECK_OUT)/check_clock.log; exit $$status

# The check must fail on a tree with one register clocked from the port.
clock-check-bad: scripts/check_clock.tcl tests/cases/clock_bad.tcl
	@! $(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(FAST_MACRO_LIBS)" CHECK_DB=$(CHECK_DB) $(CLOCK_REFERENCE_ENV) \
		CHECK_CASE=tests/cases/clock_bad.tcl \
		$(PNR_CMD) -log $(CLOCK_CHECK_OUT)/check_clock_bad.log scripts/check_clock.tcl > /dev/null
	@grep -E '^(CLOCK|FAULT|CHECK)' $(CLOCK_CHECK_OUT)/check_clock_bad.log
	@grep -q '^CHECK FAIL' $(CLOCK_CHECK_OUT)/check_clock_bad.log

.PHONY: clock-check clock-check-bad

# Checks on the final routed database
# The IR runs take the workload on the final netlist, whose nets match the
# database, and keep their results apart from those of the placed design.
FINAL_CHECK_OUT := $(BUILD)/checks
FINAL_DIR ?= $(FLOW_OUT)
IR_FINAL_OUT ?= $(BUILD)/ir_final
IR_FINAL_SETTINGS = IR_DB=$(FINAL_DIR)/final.odb IR_NETLIST=$(FINAL_DIR)/final.v IR_OUT=$(IR_FINAL_OUT)

ir-final:
	@$(call need,$(FINAL_DIR)/final.odb,ir-final)
	@$(MAKE) --no-print-directory ir $(IR_FINAL_SETTINGS)

ir-final-registrations:
	@$(call need,$(FINAL_DIR)/final.odb,ir-final-registrations)
	@$(MAKE) --no-print-directory ir-registrations $(IR_FINAL_SETTINGS)

# The verdict must fail with each rail fed at a single point.
ir-final-bad:
	@$(call need,$(FINAL_DIR)/final.odb,ir-final-bad)
	@! $(MAKE) --no-print-directory ir $(IR_FINAL_SETTINGS) IR_SPLIT=0 IR_SOURCES=tests/cases/ir_one_bump.toml \
		IR_NOMINAL=one_bump
	@grep -q '^CHECK FAIL' $(IR_FINAL_OUT)/one_bump.log

# The registration verdict must fail with the limit set between the nominal
# worst and the worst registration.
ir-final-registrations-bad:
	@$(call need,$(FINAL_DIR)/final.odb,ir-final-registrations-bad)
	@! $(MAKE) --no-print-directory ir-registrations $(IR_FINAL_SETTINGS) IR_LIMITS=tests/cases/ir_registration_tight.toml \
		IR_REGISTRATIONS_RUN=registrations_bad
	@grep -q '^CHECK FAIL: .*the registration' $(IR_FINAL_OUT)/registrations_bad.log

.PHONY: ir-final ir-final-registrations ir-final-registrations-bad ir-final-bad

# Threshold-voltage mix, the reserved M7 bands and the signal layers of the
# routed DEF
LAYOUT_DEF ?= $(FLOW_OUT)/final.def

layout-check: scripts/check_layout.tcl
	@$(call need,$(LAYOUT_DEF),layout-check)
	@mkdir -p $(FINAL_CHECK_OUT)
	@$(FLOW_ENV) CHECK_DEF=$(LAYOUT_DEF) $(PNR_CMD) -log $(FINAL_CHECK_OUT)/layout_check.log \
		scripts/check_layout.tcl > /dev/null; status=$$?; \
		grep -E '^(LAYOUT|FAULT|CHECK)' $(FINAL_CHECK_OUT)/layout_check.log; \
		[ $$status -eq 0 ] && grep -q '^CHECK PASS' $(FINAL_CHECK_OUT)/layout_check.log

# The check must fail on a copy of the DEF with too many SLVT cells, a band
# dropped, signal and supply shapes in a band and a signal on M8.
layout-check-bad: scripts/check_layout.tcl tests/cases/layout_bad.tcl
	@$(call need,$(LAYOUT_DEF),layout-check-bad)
	@mkdir -p $(FINAL_CHECK_OUT)
	tclsh tests/cases/layout_bad.tcl $(LAYOUT_DEF) $(FINAL_CHECK_OUT)/layout_bad.def
	@! $(FLOW_ENV) CHECK_DEF=$(FINAL_CHECK_OUT)/layout_bad.def $(PNR_CMD) \
		-log $(FINAL_CHECK_OUT)/layout_check_bad.log scripts/check_layout.tcl > /dev/null
	@grep -E '^(LAYOUT|FAULT|CHECK)' $(FINAL_CHECK_OUT)/layout_check_bad.log
	@for fault in 'SLVT is .* above 25%' 'of the M7 tracks lie in reserved bands' \
		'has a wire on M7 in a reserved band' 'has a via VIA67 on M7 in a reserved band' \
		'net VDD has a special wire on M7 in a reserved band' 'has a wire on M8' '^CHECK FAIL'; do \
		grep -q "$$fault" $(FINAL_CHECK_OUT)/layout_check_bad.log || { echo "no fault: $$fault"; exit 1; }; done

.PHONY: layout-check layout-check-bad

# Port arcs of the hand-off models against release 3.3's
# Hand-off views are not kept in the repository, so runs/liberty_arcs_3_3.csv
# holds the arcs of release 3.3's models (run release-3.3). An arc in one
# release only fails, and a difference is listed in the notes.
LIBERTY_NEW_DIR ?= $(HANDOFF_OUT)
LIBERTY_BASE_NAME := 3.3
LIBERTY_NEW_NAME ?= new
LIBERTY_NEW_SOURCE ?=
LIBERTY_OUT ?= $(HANDOFF_OUT)
LIBERTY_DOC ?= doc/integration_liberty.rst
LIBERTY_CHANGES ?= $(LIBERTY_OUT)/liberty_changes.csv
LIBERTY_TOLERANCE_PS ?= 1.0
LIBERTY_BASE := runs/liberty_arcs_3_3.csv
LIBERTY_LIBS = $(foreach corner,slow typical fast,$(LIBERTY_NEW_DIR)/$(TOP)_$(corner).lib)
LIBERTY_ARCS = python3 scripts/liberty_arcs.py

liberty-arcs: scripts/liberty_arcs.py $(LIBERTY_BASE)
	@$(foreach lib,$(LIBERTY_LIBS),$(call need,$(lib),liberty-arcs);)
	@mkdir -p $(LIBERTY_OUT)
	@$(LIBERTY_ARCS) extract $(LIBERTY_LIBS) --out $(LIBERTY_OUT)/liberty_arcs.csv \
		$(if $(LIBERTY_NEW_SOURCE),--source "$(LIBERTY_NEW_SOURCE)")
	@$(LIBERTY_ARCS) compare $(LIBERTY_BASE) $(LIBERTY_OUT)/liberty_arcs.csv --out $(LIBERTY_DOC) \
		--base-name $(LIBERTY_BASE_NAME) --new-name $(LIBERTY_NEW_NAME) --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
		--changes-csv $(LIBERTY_CHANGES)

# The comparison must fail on a copy of the baseline without one arc, with the
# copy on either side, and name that arc.
LIBERTY_MISSING = fast l2_req_valid rising_edge (early) from clk rise

liberty-arcs-bad: scripts/liberty_arcs.py tests/cases/liberty_missing_arc.py $(LIBERTY_BASE)
	@mkdir -p $(LIBERTY_OUT)
	@python3 tests/cases/liberty_missing_arc.py $(LIBERTY_BASE) $(LIBERTY_OUT)/liberty_arcs_missing.csv
	@! $(LIBERTY_ARCS) compare $(LIBERTY_BASE) $(LIBERTY_OUT)/liberty_arcs_missing.csv \
		--out $(LIBERTY_OUT)/liberty_missing.rst > $(LIBERTY_OUT)/liberty_missing.log
	@! $(LIBERTY_ARCS) compare $(LIBERTY_OUT)/liberty_arcs_missing.csv $(LIBERTY_BASE) \
		--out $(LIBERTY_OUT)/liberty_added.rst > $(LIBERTY_OUT)/liberty_added.log
	@cat $(LIBERTY_OUT)/liberty_missing.log $(LIBERTY_OUT)/liberty_added.log
	@grep -qxF 'LIBERTY missing from 2.0: $(LIBERTY_MISSING)' $(LIBERTY_OUT)/liberty_missing.log
	@grep -qxF 'LIBERTY missing from 1.1: $(LIBERTY_MISSING)' $(LIBERTY_OUT)/liberty_added.log
	@for log in liberty_missing liberty_added; do \
		tail -1 $(LIBERTY_OUT)/$$log.log | grep -q '^LIBERTY FAIL' || exit 1; done

.PHONY: liberty-arcs liberty-arcs-bad

# Setup at SS by class of path and every port's worst slack, on a routed
# database and the parasitics of its sign-off run, at CLK_PERIOD_PS
RECORD_DB ?= $(FLOW_OUT)/final.odb
RECORD_SPEF ?= $(BUILD)/signoff/spf_1g/parasitics/SS.spef
RECORD_OUT ?= $(BUILD)/timing_record

timing-record: scripts/timing_record.tcl
	@$(call need,$(RECORD_DB),timing-record)
	@$(call need,$(RECORD_SPEF),timing-record)
	@mkdir -p $(RECORD_OUT)
	@$(FLOW_ENV) RECORD_DB=$(RECORD_DB) RECORD_SPEF=$(RECORD_SPEF) RECORD_SDC=constraints/spf_func.sdc RECORD_OUT=$(RECORD_OUT) \
		$(PNR_CMD) -log $(RECORD_OUT)/record.log scripts/timing_record.tcl > /dev/null \
		|| (tail -5 $(RECORD_OUT)/record.log; false)
	@grep '^RECORD' $(RECORD_OUT)/record.log

.PHONY: timing-record
