# The engine at four banks: synthesis, the bank select stage's timing and the testbench

BANKS4_DIR = $(BUILD)/banks4
BANKS4_SYNTH = $(BANKS4_DIR)/synth
BANKS4_BENCH = $(BANKS4_DIR)/bench
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: banks4 banks4-synth banks4-timing banks4-bench

$(BANKS4_SYNTH)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(BANKS4_SYNTH)
	SYNTH_PARAMETERS=NUM_BANKS=4 $(call synthesize,$(TOP),$(BANKS4_SYNTH),constraints/func.sdc,$(RTL_FILES)) \
	  > $(BANKS4_SYNTH)/synth.log 2>&1 || { tail -20 $(BANKS4_SYNTH)/synth.log; exit 1; }
	@grep -h -E '^(area|wns|tns)' $(BANKS4_SYNTH)/$(TOP).area.rpt $(BANKS4_SYNTH)/$(TOP).slack.rpt

banks4-synth: $(BANKS4_SYNTH)/$(TOP).v

# Timed with the open timer, which reads the netlist without the layout
banks4-timing: $(BANKS4_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	@for banks in 4 8; do \
	  netlist=$$([ $$banks -eq 4 ] && echo $(BANKS4_SYNTH)/$(TOP).v || echo $(SYNTH_DIR)/$(TOP).v); \
	  NETLIST=$$netlist KIT_DIR=$(KIT_DIR) sta -no_splash -exit flow/bank_select.tcl \
	    > $(BANKS4_DIR)/bank_select_$$banks.rpt 2>&1 || { tail -5 $(BANKS4_DIR)/bank_select_$$banks.rpt; exit 1; }; \
	  grep -q "^banks $$banks" $(BANKS4_DIR)/bank_select_$$banks.rpt \
	    || { echo "banks4-timing: $$banks-bank report has no bank select path" >&2; exit 1; }; \
	  echo "$$banks banks: $$(grep -m1 'slack (' $(BANKS4_DIR)/bank_select_$$banks.rpt)"; \
	done

# Every run of the bench with the bench's NUM_BANKS set to 4 by its define
banks4-bench:
	@test -n "$(KIT_CELL_FILES)" || { echo "banks4-bench: no cell models in $(KIT_CELL_MODELS)" >&2; exit 1; }
	rm -rf $(BANKS4_BENCH)
	mkdir -p $(BANKS4_BENCH)
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + ["+incdir+" + i for i in d["bench"]["inc"]] + d["bench"]["files"]))' \
	  > $(BANKS4_BENCH)/files.f
	@for model in $(SIM_MODELS); do echo $$model; done >> $(BANKS4_BENCH)/files.f
	@for model in $(KIT_CELL_FILES); do echo "-v $$model"; done >> $(BANKS4_BENCH)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BANKS4_BENCH)/runs.txt
	@failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(BANKS4_BENCH)/run$$number.log; \
	  status=0; \
	  $(call simulate,$(BANKS4_BENCH)/files.f,$(BENCH_TOP),1) +define+DDE_NUM_BANKS=4 $$plusargs \
	    --threads 1 > $$log 2>&1 < /dev/null || status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  grep -q '^bench: 4 banks' $$log || result="not at four banks"; \
	  echo "$$plusargs: $${result:-no result} $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(BANKS4_BENCH)/runs.txt; \
	echo "banks4-bench: $$((number - failed)) of $$number runs pass at four banks"; \
	test $$number -gt 0 && test $$failed -eq 0

banks4: banks4-timing banks4-bench
