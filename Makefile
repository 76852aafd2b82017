# Build of occupancy_monitor: synthesis, scan, floorplan, power grid and placement

DESIGN      := occupancy_monitor
# Bank count: empty keeps the RTL's own default
BANKS       ?=
# One thread count for each stage, so that a stage repeats exactly. 12 of the 15 cores go to the one build that
# runs, and sign-off, which runs alone, takes them all. Detailed routing took 28 to 30 GB on 8 threads, about
# 2.7 GB a thread over 6.6 GB of its own, so it keeps to 10 threads (about 34 GB) on the 47 GB machine.
NUM_THREADS := 12
ROUTE_THREADS := 10
SIGNOFF_THREADS := 15
RTL_DIR     ?= rtl
BUILD       ?= build/$(DESIGN)
SYNTH_VT    ?= LVT
CLOCK_PERIOD_PS := 1250

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/asap7
KIT_LIBS    := $(PLATFORM)/lib/NLDM
LIB_DIR     := $(BUILD)/lib
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

OPENROAD    := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
YOSYS       := yosys -q

export FLOW_HOME BANKS NUM_THREADS RTL_DIR SYNTH_VT CLOCK_PERIOD_PS LIB_DIR
export RESULTS := $(BUILD)

RTL := $(wildcard $(RTL_DIR)/*.sv)
FLOW_COMMON := flow/platform.tcl flow/memories.tcl flow/settings.tcl

.PHONY: all synth scan floorplan pdn place global stitch bench test-crossings early check-floorplan \
        test-memories test-floorplan-check picture cells-table memory-tables pin-table ci clean

all: place

# Slow-corner Liberty, unpacked for ABC
$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for file in $(KIT_LIBS)/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  case $$file in *FAKE*) continue ;; esac; \
	  name=$$(basename $$file .gz); \
	  if [ "$${file%.gz}" != "$$file" ]; then zcat $$file > $(LIB_DIR)/$$name; else cp $$file $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# Logic cells of the chosen flavours in one library, since ABC maps against a single one
space := $(subst ,, )
LOGIC_LIB := $(LIB_DIR)/logic_$(subst $(space),_,$(strip $(SYNTH_VT))).lib
export LOGIC_LIB
$(LOGIC_LIB): $(LIB_DIR)/.done
	set -e; files="$(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib)))"; \
	first=$$(echo $$files | cut -d' ' -f1); \
	{ awk '/^ *cell *\(/ { exit } { print }' $$first; \
	  for file in $$files; do awk '/^ *cell *\(/ { body = 1 } body' $$file | sed '$$d'; done; \
	  echo "}"; } > $@

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(RTL) flow/synth.tcl flow/memories.tcl $(LOGIC_LIB)
	mkdir -p $(BUILD)/logs
	$(YOSYS) -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	tail -n 40 $(BUILD)/synth_stat.txt

# Scan flop swap
scan: $(BUILD)/2_1_scan.odb
$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.v flow/scan_swap.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/2_1_scan.log flow/scan_swap.tcl

# Floorplan: outline, macros, pins, blockages and taps
floorplan: $(BUILD)/2_2_floorplan.odb
$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb flow/floorplan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/2_2_floorplan.log flow/floorplan.tcl

# Power grid
pdn: $(BUILD)/2_3_pdn.odb
$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/2_3_pdn.log flow/pdn.tcl

# Global placement, scan stitching, repair and detailed placement
global: $(BUILD)/3_1_global.odb
$(BUILD)/3_1_global.odb: $(BUILD)/2_3_pdn.odb flow/place_global.tcl $(FLOW_COMMON) constraints/func.sdc
	$(OPENROAD) -log $(BUILD)/logs/3_1_global.log flow/place_global.tcl

stitch: $(BUILD)/3_2_stitch.odb
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_global.odb flow/scan_stitch.tcl flow/scan_trace.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/3_2_stitch.log flow/scan_stitch.tcl

place: $(BUILD)/3_3_place.odb
$(BUILD)/3_3_place.odb: $(BUILD)/3_2_stitch.odb flow/place.tcl flow/fanout_tree.tcl $(FLOW_COMMON) constraints/func.sdc
	$(OPENROAD) -log $(BUILD)/logs/3_3_place.log flow/place.tcl

# Sign-off views of the memory macros: the kit's timing with no power of their own, since sign-off adds the
# specification's 1.2 mW a macro (flow/macro_power_view.py says why)
MACRO_VIEWS := $(BUILD)/macro_views/fakeregfile_128x64.lib $(BUILD)/macro_views/fakeregfile_64x64.lib
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)
$(BUILD)/macro_views/%.lib: $(PLATFORM)/lib/NLDM/%.lib flow/macro_power_view.py
	mkdir -p $(dir $@)
	python3 flow/macro_power_view.py $< $@

# Sign-off: the bench, and the constraints and taps of the placed design
bench: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench -j $(NUM_THREADS)

early: $(BUILD)/3_3_place.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.odb -j $(NUM_THREADS)

# Own checks
test-memories:
	tclsh tests/memories/run.tcl

# Resets at phases across the other domain's cycle, with the crossings checked inside the design
test-crossings:
	RESET_CROSSING_JOBS=$(NUM_THREADS) sh scripts/reset_crossing.sh $(BUILD)/reset_crossing

check-floorplan: $(BUILD)/3_3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

test-floorplan-check: $(BUILD)/3_3_place.odb
	tests/floorplan/run.sh

# Layout picture of the placed design
picture: $(BUILD)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Cells and area by design unit, from the synthesized netlist and the final layout
# The target reads the build as it stands and remakes none of its stages, so that a table of an older run cannot
# start the flow again. A missing stage file stops it.
CELLS_TABLE ?= runs/cells_by_unit.rst
CELLS_RUN   ?= the build in $(BUILD)
cells-table:
	python3 scripts/cells_by_unit.py --rtl $(RTL_DIR) --build $(BUILD) --stage 7_eco --run "$(CELLS_RUN)" \
	  --lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef $(PLATFORM)/lef/fakeregfile_*.lef) \
	  --liberty $(wildcard $(KIT_LIBS)/fakeregfile_*.lib) --out $(CELLS_TABLE)

# Macro map and bank read-path slack of the final layout, for the memory release note and the integration notes
MEMORY_RUN ?= the build in $(BUILD)
memory-tables:
	python3 scripts/memory_tables.py --map $(BUILD)/views/$(DESIGN)_macros.rst --slack $(BUILD)/bank_read_slack.txt \
	  --run "$(MEMORY_RUN)" --out doc/macro_map.rst

# Pins of the abstract by edge and layer, in order along each edge, for the integration notes
pin-table:
	python3 scripts/pin_table.py --lef $(BUILD)/views/$(DESIGN).lef --run "$(MEMORY_RUN)" --out doc/pin_map.rst

# The test command: three groups side by side, CI_THREADS threads each (15 cores in all at the default), the
# memory views first, since the bench and the early sign-off both read them
CI_THREADS ?= 5
ci: $(MACRO_VIEWS)
	scripts/ci_steps.sh $(CI_THREADS) "bench" "test-memories test-crossings" \
	  "synth floorplan pdn global stitch place early check-floorplan test-floorplan-check"

clean:
	rm -rf $(BUILD)

# Clock tree, routing, finish, ECO and hand-off
include flow/backend.mk
