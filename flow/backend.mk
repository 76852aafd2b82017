# Back end of occupancy_monitor: clock tree, routing, finish, ECO, hand-off views and sign-off

BACKEND_COMMON := $(FLOW_COMMON) flow/backend_procs.tcl constraints/func.sdc constraints/reference.tcl \
                  constraints/crossings.sdc
VIEW_CORNERS   := slow typical fast
VIEWS          := $(BUILD)/views
SIGNOFF_OUT    := build/signoff/$(DESIGN)

.PHONY: cts grt route final eco eco-repair views signoff checks

# Clock tree and repair at the slow and fast corners
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_3_place.odb flow/cts.tcl flow/clock_procs.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts.tcl

# Global route and its repair
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/route_global.tcl $(BACKEND_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/route_global.tcl

# Detailed route and fill
route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/route_detail.tcl $(BACKEND_COMMON)
	$(OPENROAD_ROUTE) -log $(BUILD)/logs/5_2_route.log flow/route_detail.tcl

# Final database, DEF, netlist, parasitics, GDS and picture
final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/5_2_route.odb flow/finish.tcl flow/stream_gds.py \
                      $(BACKEND_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/6_final.log flow/finish.tcl

# Timing ECO on the routed database, in up to four rounds, each a repair and legalization followed by routing of
# the touched nets only. A round whose layout already meets its triggers (setup at both corners over
# ECO_TRIGGER_PS and hold over ECO_HOLD_TRIGGER_PS, no slew or capacitance miss and, where the round mends the
# tree, no tree pin over ECO_CLOCK_TRIGGER_PS) changes nothing and copies its outputs, so the later rounds cost
# minutes once one has landed. The first round repairs the finish stage and mends any tree net that routing took
# over the slew limit; the second repairs the routed and extracted first round, the third what the routing of the
# second cost and any tree net still over the slew limit, and the fourth what the routing of the third cost.
# Hold is repaired with 5 ps in hand and triggers a round only below 0.5 ps. A round's routing moves only the nets
# that it touched, and the tree stage and global route already hold every class to its margin, so a larger margin
# here would add a cell to each of the many endpoints that routing leaves a few picoseconds clear.
ECO_TRIGGER_PS       := 3
ECO_HOLD_TRIGGER_PS  := 0.5
ECO_CLOCK_TRIGGER_PS := 58
CTS_COMMON := flow/clock_procs.tcl
ECO_ROUTE  := flow/eco_route.tcl flow/eco_route.sh
ECO_ENV    := ECO_TRIGGER_PS=$(ECO_TRIGGER_PS) ECO_HOLD_TRIGGER_PS=$(ECO_HOLD_TRIGGER_PS) \
              ECO_CLOCK_TRIGGER_PS=$(ECO_CLOCK_TRIGGER_PS)
eco: $(BUILD)/7_eco.gds
eco-repair: $(BUILD)/7_eco_repaired.odb

# The first round mends only tree nets over 57 ps at the slow corner, which the tree stage's limits leave to the
# few nets that route much longer than their estimate: each tree edit moves the clock of every register behind it,
# and with edits at 55 ps a round repaired to +10.6 ps of setup and +5.0 ps of hold routed to +1.0 and -2.3 ps.
# It keeps 15 ps of setup for the routing of its own changes, as the second round does.
$(BUILD)/7_1_eco_repaired.odb: $(BUILD)/6_final.gds flow/eco.tcl $(CTS_COMMON) $(BACKEND_COMMON)
	ECO_FROM=6_final ECO_TO=7_1_eco ECO_SETUP_MARGIN_PS=15 ECO_HOLD_MARGIN_PS=5 ECO_CLOCK_DRIVE_PS=57 \
	  ECO_CLOCK_SLEW_PS=57 $(ECO_ENV) $(OPENROAD) -log $(BUILD)/logs/7_1_eco.log flow/eco.tcl

$(BUILD)/7_1_eco.odb: $(BUILD)/7_1_eco_repaired.odb $(ECO_ROUTE) $(BACKEND_COMMON)
	sh flow/eco_route.sh $(BUILD) 7_1_eco 0 "$(OPENROAD_ROUTE)"

# The second round keeps 15 ps of setup, since a first round lost 8 of its 10 ps to the routing of its changes.
# Its tree edits make drivers stronger only, so the extracted wires stay valid.
$(BUILD)/7_2_eco_repaired.odb: $(BUILD)/7_1_eco.odb flow/eco.tcl $(CTS_COMMON) $(BACKEND_COMMON)
	ECO_FROM=7_1_eco ECO_TO=7_2_eco ECO_SETUP_MARGIN_PS=15 ECO_HOLD_MARGIN_PS=5 ECO_CLOCK_DRIVE_PS=57 \
	  ECO_CLOCK_SLEW_PS=0 $(ECO_ENV) $(OPENROAD) -log $(BUILD)/logs/7_2_eco.log flow/eco.tcl

$(BUILD)/7_2_eco.odb: $(BUILD)/7_2_eco_repaired.odb $(ECO_ROUTE) $(BACKEND_COMMON)
	sh flow/eco_route.sh $(BUILD) 7_2_eco 0 "$(OPENROAD_ROUTE)"

# The third round also gives a tree net with a load still over 57 ps a second driver or a repeater, as the first
# round does. A driver that the earlier rounds made their strongest can still be over the 60 ps limit once its
# own net is routed again: the root buffer of a gated slot's subtree, a BUFx24 after the second round, read
# 61.5 ps at its far loads. The fourth round then repairs what the routing of that edit costs.
$(BUILD)/7_3_eco_repaired.odb: $(BUILD)/7_2_eco.odb flow/eco.tcl $(CTS_COMMON) $(BACKEND_COMMON)
	ECO_FROM=7_2_eco ECO_TO=7_3_eco ECO_SETUP_MARGIN_PS=10 ECO_HOLD_MARGIN_PS=5 ECO_CLOCK_DRIVE_PS=57 \
	  ECO_CLOCK_SLEW_PS=57 $(ECO_ENV) $(OPENROAD) -log $(BUILD)/logs/7_3_eco.log flow/eco.tcl

$(BUILD)/7_3_eco.odb: $(BUILD)/7_3_eco_repaired.odb $(ECO_ROUTE) $(BACKEND_COMMON)
	sh flow/eco_route.sh $(BUILD) 7_3_eco 0 "$(OPENROAD_ROUTE)"

$(BUILD)/7_eco_repaired.odb: $(BUILD)/7_3_eco.odb flow/eco.tcl $(CTS_COMMON) $(BACKEND_COMMON)
	ECO_FROM=7_3_eco ECO_TO=7_eco ECO_SETUP_MARGIN_PS=10 ECO_HOLD_MARGIN_PS=5 ECO_CLOCK_DRIVE_PS=57 \
	  ECO_CLOCK_SLEW_PS=0 $(ECO_ENV) $(OPENROAD) -log $(BUILD)/logs/7_eco.log flow/eco.tcl

$(BUILD)/7_eco.gds: $(BUILD)/7_eco_repaired.odb $(ECO_ROUTE) flow/stream_gds.py flow/layout_image.py $(BACKEND_COMMON)
	sh flow/eco_route.sh $(BUILD) 7_eco 1 "$(OPENROAD_ROUTE)"

# Hand-off views; each corner's Liberty comes from a session of its own, and the scan shift mode's constraints
# from one more
views: $(VIEWS)/.done $(VIEWS)/$(DESIGN)_shift.sdc
$(VIEWS)/.done: $(BUILD)/7_eco.gds flow/views.tcl flow/abstract_lef.tcl flow/timing_model.tcl $(BACKEND_COMMON)
	mkdir -p $(VIEWS)
	$(OPENROAD) -log $(BUILD)/logs/8_views.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/8_views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(BUILD)/7_eco.gds $(VIEWS)/$(DESIGN).gds
	touch $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/.done flow/shift_sdc.tcl constraints/shift.sdc constraints/crossings.sdc \
                              $(BACKEND_COMMON)
	$(OPENROAD) -log $(BUILD)/logs/8_views_shift.log flow/shift_sdc.tcl

# Checks of the hand-off views
# The abstract's keep-out, pins and supply mesh are read from its text, and each corner's timing model is timed
# against the flat layout.
.PHONY: check-views test-views
check-views: $(VIEWS)/.done
	status=0; \
	tclsh scripts/check_abstract.tcl $(VIEWS)/$(DESIGN).lef || status=1; \
	OPENROAD="$(OPENROAD)" sh scripts/model_agreement.sh $(VIEWS) $(BUILD)/model_agreement $(VIEW_CORNERS) || status=1; \
	exit $$status

# Each of the view checks refuses its bad inputs and missing files
test-views: $(VIEWS)/.done $(VIEWS)/$(DESIGN)_shift.sdc
	RESULTS=$(BUILD) OPENROAD="$(OPENROAD)" tests/views/run.sh

# The project's own checks on the final layout and the RTL; each runs, and the target fails if any failed
checks: $(BUILD)/7_eco.gds
	status=0; \
	tclsh scripts/macro_release.tcl $(BUILD)/7_eco.v || status=1; \
	tclsh scripts/slvt_share.tcl $(BUILD)/7_eco.v || status=1; \
	LAYOUT=$(BUILD)/7_eco.odb $(OPENROAD) scripts/keepout_layers.tcl || status=1; \
	LAYOUT=$(BUILD)/7_eco.odb PARASITICS=$(BUILD)/7_eco.spef $(OPENROAD) scripts/bank_read_slack.tcl \
	  > $(BUILD)/bank_read_slack.txt || status=1; \
	cat $(BUILD)/bank_read_slack.txt; \
	sh scripts/scan_shift.sh $(BUILD)/7_eco.v $(BUILD)/scan_shift || status=1; \
	sh scripts/reset_outputs.sh $(RTL_DIR) $(BUILD)/reset_outputs || status=1; \
	RESET_CROSSING_JOBS=$(NUM_THREADS) sh scripts/reset_crossing.sh $(BUILD)/reset_crossing || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    LAYOUT=$(BUILD)/7_eco.odb PARASITICS=$(BUILD)/7_eco.spef CORNER=$$corner MODE=$$mode \
	      $(OPENROAD) scripts/clock_slew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Each of the checks above refuses its bad inputs and missing files
.PHONY: test-checks
test-checks: $(BUILD)/7_eco.gds
	tests/checks/run.sh

# Every stage from a clean build, then the sign-off command whole, recording its figures in runs/signoff.csv, and
# the project's checks
signoff:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)/reports
	date -u +%Y-%m-%dT%H:%M:%SZ > $(BUILD)/reports/started.txt
	$(MAKE) eco views macro-views
	$(MAKE) signoff-run

# Sign-off of the build as it stands and the project's checks. The checks run even after a failed sign-off, so
# that one run shows every miss; the target fails if any of them failed.
signoff-run:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# Release sign-off of the build as it stands, with the release bars, and its record in runs/. The release bars
# compare the figures with runs/signoff.csv and the committed views with the built ones, so a signoff-run of the
# same build and its views are committed first.
RELEASE_OUT    := build/signoff/release
RELEASE_RECORD ?= runs/release.rst
RELEASE_RUN    ?= the build in $(BUILD)
.PHONY: signoff-run release
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(RELEASE_OUT) -j $(SIGNOFF_THREADS) || status=1; \
	python3 scripts/release_record.py --report $(RELEASE_OUT)/report.json --views $(VIEWS) \
	  --commit $$(git rev-parse --short HEAD) --run "$(RELEASE_RUN)" --out $(RELEASE_RECORD) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status
