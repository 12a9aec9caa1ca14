# proofs that two surviving mutants of the sign-off mutation check change no
# port under the resets that the interface allows; make formal runs both.
# Each proof has a task 'short' with resets below the interface's minimum,
# which must fail, so a run passes only when the proof holds and the short
# task finds its counterexample.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_PROOFS := slot_map_reset register_reset

formal_root := $(CURDIR)

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

$(FORMAL_BUILD)/slot_map_mut.v: rtl/me/wc_slot_map.v tests/formal/mutant_source.py
	@mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/mutant_source.py 95 $< $@

$(FORMAL_BUILD)/register_mut.v: rtl/me/me_registers.v tests/formal/mutant_source.py
	@mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/mutant_source.py 105 $< $@

# runs one proof and its short task: $(call formal_run,NAME)
# the .sby names its inputs by absolute path, since build/ may be a link
define formal_run
@mkdir -p $(FORMAL_BUILD)
@build=$$(cd $(FORMAL_BUILD) && pwd -P); \
sed -e "s|@ROOT@|$(formal_root)|g" -e "s|@BUILD@|$$build|g" tests/formal/$(1).sby > $$build/$(1).sby; \
rm -rf $$build/$(1)_proof $$build/$(1)_short; \
cd $$build && timeout $(FORMAL_TIMEOUT) sby -f $(1).sby proof short > $(1).log 2>&1; \
status=$$?; \
grep -h -E 'summary: engine_0 .*returned|failed assertion' $(1)_proof/logfile.txt $(1)_short/logfile.txt 2>/dev/null; \
if [ $$status -ne 0 ]; then echo "formal $(1): FAIL (status $$status), see $(FORMAL_BUILD)/$(1).log"; exit 1; fi; \
echo "formal $(1): PASS (the proof holds and the short resets fail)"
endef

formal-slot_map_reset: $(FORMAL_BUILD)/slot_map_mut.v tests/formal/slot_map_reset.sby tests/formal/slot_map_reset.sv
	$(call formal_run,slot_map_reset)

formal-register_reset: $(FORMAL_BUILD)/register_mut.v tests/formal/register_reset.sby tests/formal/register_reset.sv \
  tb/cells/ICGx1_ASAP7_75t_R.v
	$(call formal_run,register_reset)
