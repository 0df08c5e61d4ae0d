BUILD := ../../build/formal

# The reference is the last revision before the cipher port's ready was cut down to the port register and the
# tap grants took reset copies of their own.
REFERENCE := 335960a

# The last revision before the result arbiter's room check was registered beside the west store.
PREVIOUS := 2d8ad09

.PHONY: formal clean
formal: $(BUILD)/cph_if_equal.log $(BUILD)/res_merge_equal.log \
        $(BUILD)/cph_if_zero_turnaround.log $(BUILD)/cph_if_idle_exact.log $(BUILD)/res_merge_late_tap_reset.log \
        $(BUILD)/res_merge_room_equal.log $(BUILD)/res_merge_room_empty_slot.log \
        $(BUILD)/res_merge_room_loose_threshold.log \
        $(BUILD)/res_merge_safe_safe.log $(BUILD)/res_merge_safe_top_reset.log $(BUILD)/res_merge_safe_reached.log \
        $(BUILD)/res_merge_safe_loose_threshold.log $(BUILD)/res_merge_safe_strict_threshold.log \
        $(BUILD)/ack_promise_promise.log $(BUILD)/ack_promise_reached.log \
        $(BUILD)/ack_promise_early_promise.log $(BUILD)/ack_promise_early_group.log \
        $(BUILD)/eng_tx_mask_reset_equal.log $(BUILD)/eng_tx_mask_reset_order_kept.log

$(BUILD)/qce_%_ref.sv:
	@mkdir -p $(@D)
	git show $(REFERENCE):rtl/qce_$*.sv | sed 's/^module qce_$* (/module qce_$*_ref (/' > $@.tmp
	mv $@.tmp $@

$(BUILD)/qce_res_merge_previous.sv:
	@mkdir -p $(@D)
	git show $(PREVIOUS):rtl/qce_res_merge.sv | sed 's/^module qce_res_merge (/module qce_res_merge_previous (/' > $@.tmp
	mv $@.tmp $@

# A copy of the unit whose room_decided gives a slot with four beats already committed, for the proof to reject.
$(BUILD)/qce_res_merge_loose.sv: ../../rtl/qce_res_merge.sv
	@mkdir -p $(@D)
	sed '/room_decided <= committed_next/s/(STORE - 1)/(STORE)/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "qce_res_merge_loose: room_decided threshold not found"; exit 1; fi
	mv $@.tmp $@

# A copy whose room_decided refuses a slot with two beats committed, for the rule on a ready channel to reject.
$(BUILD)/qce_res_merge_strict.sv: ../../rtl/qce_res_merge.sv
	@mkdir -p $(@D)
	sed '/room_decided <= committed_next/s/(STORE - 1)/(STORE - 2)/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "qce_res_merge_strict: room_decided threshold not found"; exit 1; fi
	mv $@.tmp $@

# A copy of the encoder that promises a header while range beats of the frame before are still to be sent.
$(BUILD)/qce_eng_ack_early.sv: ../../rtl/qce_eng_ack.sv
	@mkdir -p $(@D)
	sed '/assign ord_promise = /s/ && !tail_busy//' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "qce_eng_ack_early: tail_busy term not found"; exit 1; fi
	mv $@.tmp $@

# A copy that promises a long frame's header two groups ahead of it instead of one.
$(BUILD)/qce_eng_ack_early_group.sv: ../../rtl/qce_eng_ack.sv
	@mkdir -p $(@D)
	sed '/assign header_next = /s/(2 \* EDGES)/(3 * EDGES)/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "qce_eng_ack_early_group: header_next term not found"; exit 1; fi
	mv $@.tmp $@

# The surviving mutant of qce_eng_tx whose mask registers load the mask input register in reset, not zero.
$(BUILD)/qce_eng_tx_mask_kept.sv: ../../rtl/qce_eng_tx.sv
	@mkdir -p $(@D)
	sed 's/^module qce_eng_tx (/module qce_eng_tx_mask_kept (/; s/assign mask_in = rst ? .0 : mask_data_q;/assign mask_in = mask_data_q;/' $< > $@.tmp
	@if ! grep -q 'assign mask_in = mask_data_q;' $@.tmp; then echo "qce_eng_tx_mask_kept: mask_in not found"; exit 1; fi
	mv $@.tmp $@

# A pair whose masked order leaves reset holding entry 0, so that a mask register is read before any mask
# is stored, for the proof to reject.
ORDER_KEPT := s/^        valid_q <= 1'b0;$$/        valid_q <= order == 1;/; s/^      if (head_load) begin$$/      if (rst) index_q <= '0; else if (head_load) begin/

$(BUILD)/qce_eng_tx_order_kept.sv: ../../rtl/qce_eng_tx.sv
	@mkdir -p $(@D)
	sed "$(ORDER_KEPT)" $< > $@.tmp
	@if ! grep -q 'valid_q <= order == 1;' $@.tmp || ! grep -q "if (rst) index_q" $@.tmp; then \
	  echo "qce_eng_tx_order_kept: order head not found"; exit 1; fi
	mv $@.tmp $@

$(BUILD)/qce_eng_tx_order_kept_mask_kept.sv: $(BUILD)/qce_eng_tx_mask_kept.sv
	@mkdir -p $(@D)
	sed "$(ORDER_KEPT)" $< > $@.tmp
	@if ! grep -q 'valid_q <= order == 1;' $@.tmp || ! grep -q "if (rst) index_q" $@.tmp; then \
	  echo "qce_eng_tx_order_kept_mask_kept: order head not found"; exit 1; fi
	mv $@.tmp $@

# Each task must end with the status given: PASS for a proof or a set of covers, FAIL for a case that the proof
# must reject.
define task
$(BUILD)/$(1)_$(2).log: $(1).sby $(4)
	sby -f -d $(BUILD)/$(1)_$(2) $(1).sby $(2) > $$@.tmp; grep -E 'summary|DONE' $$@.tmp | tail -n 4
	@if ! grep -q 'DONE ($(3)' $$@.tmp; then echo "$(1) $(2): expected $(3)"; exit 1; fi
	mv $$@.tmp $$@
endef

CPH_IF := cph_if_miter.sv ../../rtl/qce_cph_if.sv $(BUILD)/qce_cph_if_ref.sv
RES_MERGE := res_merge_miter.sv ../../rtl/qce_res_merge.sv $(BUILD)/qce_res_merge_ref.sv
RES_MERGE_ROOM := res_merge_room_miter.sv ../../rtl/qce_res_merge.sv $(BUILD)/qce_res_merge_previous.sv \
                  $(BUILD)/qce_res_merge_loose.sv
RES_MERGE_SAFE := res_merge_safe.sv ../../rtl/qce_res_merge.sv $(BUILD)/qce_res_merge_loose.sv \
                  $(BUILD)/qce_res_merge_strict.sv
ACK_PROMISE := ack_promise.sv clock_toggle.v ../../rtl/qce_eng_ack.sv ../../rtl/qce_clock_gate.sv \
               ../cells/ICGx1_ASAP7_75t_R.sv $(BUILD)/qce_eng_ack_early.sv $(BUILD)/qce_eng_ack_early_group.sv
ENG_TX_MASK_RESET := eng_tx_mask_reset_miter.sv clock_toggle.v ../../rtl/qce_eng_tx.sv ../../rtl/qce_clock_gate.sv \
                     ../cells/ICGx1_ASAP7_75t_R.sv $(BUILD)/qce_eng_tx_mask_kept.sv $(BUILD)/qce_eng_tx_order_kept.sv \
                     $(BUILD)/qce_eng_tx_order_kept_mask_kept.sv

$(eval $(call task,cph_if,equal,PASS,$(CPH_IF)))
$(eval $(call task,cph_if,zero_turnaround,FAIL,$(CPH_IF)))
$(eval $(call task,cph_if,idle_exact,FAIL,$(CPH_IF)))
$(eval $(call task,res_merge,equal,PASS,$(RES_MERGE)))
$(eval $(call task,res_merge,late_tap_reset,FAIL,$(RES_MERGE)))
$(eval $(call task,res_merge_room,equal,PASS,$(RES_MERGE_ROOM)))
$(eval $(call task,res_merge_room,empty_slot,FAIL,$(RES_MERGE_ROOM)))
$(eval $(call task,res_merge_room,loose_threshold,FAIL,$(RES_MERGE_ROOM)))
$(eval $(call task,res_merge_safe,safe,PASS,$(RES_MERGE_SAFE)))
$(eval $(call task,res_merge_safe,top_reset,PASS,$(RES_MERGE_SAFE)))
$(eval $(call task,res_merge_safe,reached,PASS,$(RES_MERGE_SAFE)))
$(eval $(call task,res_merge_safe,loose_threshold,FAIL,$(RES_MERGE_SAFE)))
$(eval $(call task,res_merge_safe,strict_threshold,FAIL,$(RES_MERGE_SAFE)))
$(eval $(call task,ack_promise,promise,PASS,$(ACK_PROMISE)))
$(eval $(call task,ack_promise,reached,PASS,$(ACK_PROMISE)))
$(eval $(call task,ack_promise,early_promise,FAIL,$(ACK_PROMISE)))
$(eval $(call task,ack_promise,early_group,FAIL,$(ACK_PROMISE)))
$(eval $(call task,eng_tx_mask_reset,equal,PASS,$(ENG_TX_MASK_RESET)))
$(eval $(call task,eng_tx_mask_reset,order_kept,FAIL,$(ENG_TX_MASK_RESET)))

clean:
	rm -rf $(BUILD)
