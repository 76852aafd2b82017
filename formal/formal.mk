# Formal proofs, run with SymbiYosys from their own folders

FORMAL_BUILD := build/formal
FORMAL_SBY   := sby -f -j 1

.PHONY: formal formal-z3 formal-deep formal-split formal-broken

# Staging merges and bank read-modify-write
formal:
	mkdir -p $(FORMAL_BUILD)
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc staging_merge.sby bmc
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_cover staging_merge.sby cover
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_prove bank_rmw.sby prove
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_bmc bank_rmw.sby bmc
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_cover bank_rmw.sby cover

# The same checks on z3; the bounded runs can end in a timeout, so make goes on past them
formal-z3:
	mkdir -p $(FORMAL_BUILD)
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_prove_z3 bank_rmw.sby prove_z3
	-cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_bmc_z3 bank_rmw.sby bmc_z3
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc_z3 staging_merge.sby bmc_z3

# Deeper staging runs that have not finished on the present RTL, each stopped by its own timeout; the limited
# ones leave out the double dequeue merge
formal-deep:
	mkdir -p $(FORMAL_BUILD)
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_pdr staging_merge.sby pdr
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_pdr_deep staging_merge.sby pdr_deep
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc3 staging_merge.sby bmc3
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_bmc3_limited staging_merge.sby bmc3_limited
	-cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_prove_limited staging_merge.sby prove_limited

# Unbounded staging proof by k-induction, one task per check group. The
# result holds only if every task passes, so make stops at the first one that
# does not. The chain task comes last, because it assumes all other groups.
STAGING_SPLIT := prove_ring prove_links prove_records prove_pending prove_queues prove_shadows \
                 prove_entry0 prove_entry1 prove_entry2 prove_entry3 prove_entry4 prove_entry5 prove_chain

formal-split:
	mkdir -p $(FORMAL_BUILD)
	for task in $(STAGING_SPLIT); do \
	  (cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_$$task staging_merge.sby $$task) \
	    || exit 1; \
	done

# Broken copies, which must fail: near forwarding select inverted, and
# merging allowed for an enqueue behind a dequeue. The staging runs come
# first, because they do not depend on the bank harness.
formal-broken:
	mkdir -p $(FORMAL_BUILD)/broken
	sed 's/^  assign from_near = stage4_near;$$/  assign from_near = ~stage4_near;/' rtl/bank_update.sv > $(FORMAL_BUILD)/broken/bank_update.sv
	! cmp -s rtl/bank_update.sv $(FORMAL_BUILD)/broken/bank_update.sv
	sed "s/lanes_fit = ((base_dequeues == 3'd0) | (add_enqueues == 3'd0))$$/lanes_fit = (1'b1)/" rtl/staging_queue.sv > $(FORMAL_BUILD)/broken/staging_queue.sv
	! cmp -s rtl/staging_queue.sv $(FORMAL_BUILD)/broken/staging_queue.sv
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_broken staging_merge.sby broken
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_broken_bmc3 staging_merge.sby broken_bmc3
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_broken_prove staging_merge.sby broken_prove
	cd formal/staging_merge && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/staging_merge_broken_split staging_merge.sby broken_split
	cd formal/bank_rmw && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/bank_rmw_broken bank_rmw.sby broken
