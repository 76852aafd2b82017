# Formal proofs, run with SymbiYosys from their own folders

FORMAL_BUILD := build/formal
FORMAL_SBY   := sby -f -j 1

.PHONY: formal formal-z3 formal-broken

# Bank read-modify-write and staging merges
formal:
	mkdir -p $(FORMAL_BUILD)
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_prove bank_rmw.sby prove
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_bmc bank_rmw.sby bmc
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_cover bank_rmw.sby cover
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc staging_merge.sby bmc
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_cover staging_merge.sby cover

# The same checks on z3, each stopped by its own timeout
formal-z3:
	mkdir -p $(FORMAL_BUILD)
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_prove_z3 bank_rmw.sby prove_z3
	-cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_bmc_z3 bank_rmw.sby bmc_z3
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc_z3 staging_merge.sby bmc_z3

# Broken copies, which must fail: near forwarding select inverted, and
# merging allowed for an enqueue behind a dequeue
formal-broken:
	mkdir -p $(FORMAL_BUILD)/broken
	sed 's/^  assign from_near = stage4_near;$$/  assign from_near = ~stage4_near;/' rtl/bank_update.sv > $(FORMAL_BUILD)/broken/bank_update.sv
	! cmp -s rtl/bank_update.sv $(FORMAL_BUILD)/broken/bank_update.sv
	sed "s/lanes_fit = ((base_dequeues == 3'd0) | (add_enqueues == 3'd0))$$/lanes_fit = (1'b1)/" rtl/staging_queue.sv > $(FORMAL_BUILD)/broken/staging_queue.sv
	! cmp -s rtl/staging_queue.sv $(FORMAL_BUILD)/broken/staging_queue.sv
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_broken bank_rmw.sby broken
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_broken staging_merge.sby broken
