# Formal proofs, run with SymbiYosys from their own folders

FORMAL_BUILD := build/formal
FORMAL_SBY   := sby -f -j 1

.PHONY: formal formal-z3 formal-deep formal-split formal-broken formal-mutants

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

# Surviving mutants of the sign-off run, each against the original in a miter,
# with one control copy per miter that must fail. The copies are made here
# from rtl/. Each sed renames the module, and each copy is compared with one
# that is only renamed, so a sed that no longer matches stops the target. Bit 6
# of the prescaler is no control, because it is equivalent as well. The masking
# tasks compare two unchanged sweep engines and need no copy.
MUTANTS := $(FORMAL_BUILD)/mutants
MUTANT_TASKS := sweep sweep_bit6 sweep_control memory memory_control histogram histogram_outputs histogram_control \
                sweep_masking sweep_masking_control

formal-mutants:
	mkdir -p $(MUTANTS)
	sed 's/^module sweep_engine #(/module sweep_engine_mutant #(/' rtl/sweep_engine.sv > $(MUTANTS)/sweep_engine_renamed.sv
	for bit in 7 6 0; do \
	  sed -e 's/^module sweep_engine #(/module sweep_engine_mutant #(/' \
	      -e "s/timer_prescale \([+=]\)/(timer_prescale ^ 8'd$$((1 << bit))) \1/" \
	      rtl/sweep_engine.sv > $(MUTANTS)/sweep_engine_bit$$bit.sv || exit 1; \
	  ! cmp -s $(MUTANTS)/sweep_engine_renamed.sv $(MUTANTS)/sweep_engine_bit$$bit.sv || exit 1; \
	  test "$$(diff $(MUTANTS)/sweep_engine_renamed.sv $(MUTANTS)/sweep_engine_bit$$bit.sv | grep -c '^>')" = 2 || exit 1; \
	done
	sed 's/^module queue_memory #(/module queue_memory_mutant #(/' rtl/queue_memory.sv > $(MUTANTS)/queue_memory_renamed.sv
	sed -e 's/^module queue_memory #(/module queue_memory_mutant #(/' \
	    -e 's/macro_read = read_enable & (\(.*\));$$/macro_read = read_enable \& ((index == 0) | (\1));/' \
	    rtl/queue_memory.sv > $(MUTANTS)/queue_memory_macro0_read.sv
	sed -e 's/^module queue_memory #(/module queue_memory_mutant #(/' \
	    -e 's/macro_read = read_enable & (\(.*\));$$/macro_read = (read_enable | (index == 0)) \& (\1);/' \
	    rtl/queue_memory.sv > $(MUTANTS)/queue_memory_macro0_idle.sv
	! cmp -s $(MUTANTS)/queue_memory_renamed.sv $(MUTANTS)/queue_memory_macro0_read.sv
	test "$$(diff $(MUTANTS)/queue_memory_renamed.sv $(MUTANTS)/queue_memory_macro0_read.sv | grep -c '^>')" = 1
	! cmp -s $(MUTANTS)/queue_memory_renamed.sv $(MUTANTS)/queue_memory_macro0_idle.sv
	test "$$(diff $(MUTANTS)/queue_memory_renamed.sv $(MUTANTS)/queue_memory_macro0_idle.sv | grep -c '^>')" = 1
	sed 's/^module histogram_bank #(/module histogram_bank_mutant #(/' rtl/histogram_bank.sv > $(MUTANTS)/histogram_bank_renamed.sv
	sed -e 's/^module histogram_bank #(/module histogram_bank_mutant #(/' \
	    -e "s/first_valid <= 1'b0;/first_valid <= 1'b1;/" \
	    rtl/histogram_bank.sv > $(MUTANTS)/histogram_bank_first_valid.sv
	sed -e 's/^module histogram_bank #(/module histogram_bank_mutant #(/' \
	    -e 's/first_clear <= init_active | take_sweep;/first_clear <= take_sweep;/' \
	    rtl/histogram_bank.sv > $(MUTANTS)/histogram_bank_init_clear.sv
	! cmp -s $(MUTANTS)/histogram_bank_renamed.sv $(MUTANTS)/histogram_bank_first_valid.sv
	test "$$(diff $(MUTANTS)/histogram_bank_renamed.sv $(MUTANTS)/histogram_bank_first_valid.sv | grep -c '^>')" = 1
	! cmp -s $(MUTANTS)/histogram_bank_renamed.sv $(MUTANTS)/histogram_bank_init_clear.sv
	test "$$(diff $(MUTANTS)/histogram_bank_renamed.sv $(MUTANTS)/histogram_bank_init_clear.sv | grep -c '^>')" = 1
	for task in $(MUTANT_TASKS); do \
	  (cd formal/mutants && $(FORMAL_SBY) -d ../../$(FORMAL_BUILD)/mutants_$$task mutants.sby $$task) \
	    || exit 1; \
	done
