BUILD := ../../build/formal

# The reference is the last revision before the cipher port's ready was cut down to the port register and the
# tap grants took reset copies of their own.
REFERENCE := 335960a

.PHONY: formal clean
formal: $(BUILD)/cph_if_equal.log $(BUILD)/res_merge_equal.log \
        $(BUILD)/cph_if_zero_turnaround.log $(BUILD)/cph_if_idle_exact.log $(BUILD)/res_merge_late_tap_reset.log

$(BUILD)/qce_%_ref.sv:
	@mkdir -p $(@D)
	git show $(REFERENCE):rtl/qce_$*.sv | sed 's/^module qce_$* (/module qce_$*_ref (/' > $@.tmp
	mv $@.tmp $@

# Each task must end with the status given: PASS for a proof, FAIL for a case that the proof must reject.
define task
$(BUILD)/$(1)_$(2).log: $(1).sby $(1)_miter.sv ../../rtl/qce_$(1).sv $(BUILD)/qce_$(1)_ref.sv
	sby -f -d $(BUILD)/$(1)_$(2) $(1).sby $(2) > $$@.tmp; grep -E 'summary|DONE' $$@.tmp | tail -n 4
	@if ! grep -q 'DONE ($(3)' $$@.tmp; then echo "$(1) $(2): expected $(3)"; exit 1; fi
	mv $$@.tmp $$@
endef

$(eval $(call task,cph_if,equal,PASS))
$(eval $(call task,cph_if,zero_turnaround,FAIL))
$(eval $(call task,cph_if,idle_exact,FAIL))
$(eval $(call task,res_merge,equal,PASS))
$(eval $(call task,res_merge,late_tap_reset,FAIL))

clean:
	rm -rf $(BUILD)
