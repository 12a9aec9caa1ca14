# proofs for four mutants of the sign-off mutation check and for the AHB
# slave's request at a fabric reset; make formal runs them all.
# Each proof has a task with a bad input or check (tile_ref_l1 compared outside
# L1, resets below the interface's minimum, a window that moves back, a fall
# of hresetn that the slave sees an edge late, or no reset at power-up), which
# must fail, so a run passes
# only when the proof holds and that task finds its counterexample.
# prefetch_held also runs the two cases that it leaves out, which must fail as
# well. FORMAL_AHB_SLAVE selects the copy of me_ahb_slave that ahb_write_data
# proves.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_PROOFS := slot_map_ref_l1 register_reset prefetch_held ahb_write_data ahb_req_addr
FORMAL_AHB_SLAVE ?= rtl/me/me_ahb_slave.v

formal_root := $(CURDIR)

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

$(FORMAL_BUILD)/slot_map_mut.v: rtl/me/wc_slot_map.v tests/formal/mutant_source.py
	@mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/mutant_source.py 95 $< $@ wc_slot_map_mutant

$(FORMAL_BUILD)/ahb_slave_mut.v: rtl/me/me_ahb_slave.v tests/formal/mutant_source.py
	@mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/mutant_source.py 25 $< $@ me_ahb_slave_mutant

$(FORMAL_BUILD)/register_mut.v: rtl/me/me_registers.v tests/formal/mutant_source.py
	@mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/mutant_source.py 105 $< $@

# runs one proof and its expected failures: $(call formal_run,NAME,TASKS)
# the .sby names its inputs by absolute path, since build/ may be a link
define formal_run
@mkdir -p $(FORMAL_BUILD)
@build=$$(cd $(FORMAL_BUILD) && pwd -P); \
sed -e "s|@ROOT@|$(formal_root)|g" -e "s|@BUILD@|$$build|g" -e "s|@AHB_SLAVE@|$(abspath $(FORMAL_AHB_SLAVE))|g" \
  tests/formal/$(1).sby > $$build/$(1).sby; \
for task in $(2); do rm -rf $$build/$(1)_$$task; done; \
cd $$build && timeout $(FORMAL_TIMEOUT) sby -f $(1).sby $(2) > $(1).log 2>&1; \
status=$$?; \
for task in $(2); do grep -h -E 'summary: engine_0 .*returned|failed assertion' $(1)_$$task/logfile.txt; done; \
if [ $$status -ne 0 ]; then echo "formal $(1): FAIL (status $$status), see $(FORMAL_BUILD)/$(1).log"; exit 1; fi; \
echo "formal $(1): PASS (the proof holds and every expected failure fails)"
endef

formal-slot_map_ref_l1: $(FORMAL_BUILD)/slot_map_mut.v rtl/me/wc_slot_map.v tests/formal/slot_map_ref_l1.sby tests/formal/slot_map_ref_l1.sv
	$(call formal_run,slot_map_ref_l1,proof bare)

formal-register_reset: $(FORMAL_BUILD)/register_mut.v tests/formal/register_reset.sby tests/formal/register_reset.sv \
  tb/cells/ICGx1_ASAP7_75t_R.v
	$(call formal_run,register_reset,proof short)

formal-prefetch_held: rtl/me/wc_prefetch.v tests/formal/prefetch_held.sby tests/formal/prefetch_held.sv
	$(call formal_run,prefetch_held,proof short resize)

formal-ahb_write_data: $(FORMAL_AHB_SLAVE) tests/formal/ahb_write_data.sby tests/formal/ahb_write_data.sv
	$(call formal_run,ahb_write_data,proof split late)

formal-ahb_req_addr: $(FORMAL_BUILD)/ahb_slave_mut.v rtl/me/me_ahb_slave.v tests/formal/ahb_req_addr.sby tests/formal/ahb_req_addr.sv
	$(call formal_run,ahb_req_addr,proof free)
