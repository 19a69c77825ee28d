# RESET DOMAINS
# On the synthesized netlist, every flop that a reset clears at once must
# take its data and its clock gates' enables only from flops of its clock
# that no other reset clears at once, or through one of the deciding
# registers and clock gates of the allow list. Scan is held off.
.PHONY: reset-domains test-reset-domains

RESET_DOMAINS_ALLOW := tests/reset_domains/allowed.txt
RESET_DOMAINS_REPORT := $(BUILD)/synth/reset_domains.txt
RESET_DOMAINS_CHECK = $(PYTHON) scripts/reset_domains.py $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
    --constant test_mode=0 --constant scan_en=0 --allow $(RESET_DOMAINS_ALLOW)

# The report keeps one path through each pair's cone.
reset-domains: $(SYNTH_NETLIST)
	@$(RESET_DOMAINS_CHECK) --netlist $(SYNTH_NETLIST) --paths > $(RESET_DOMAINS_REPORT); \
	    status=$$?; grep -v "^    " $(RESET_DOMAINS_REPORT); exit $$status

# RELEASE 5.0
# Release 5.0 clears both ends of the handshakes at once from either pin, so
# the check must fail on its netlist. Its RTL and constraints are taken from
# the release commit and synthesized by the same command into a folder of
# their own.
RESET_DOMAINS_RELEASE := 96bd0b2
RESET_DOMAINS_FAULT_DIR := $(CHECKS)/reset_domains_release
RESET_DOMAINS_FAULT_NETLIST := $(RESET_DOMAINS_FAULT_DIR)/synth/$(DESIGN).v

$(RESET_DOMAINS_FAULT_NETLIST): $(call hashes,tools/synth.tcl tools/tools.mk flow/demod/setup.tcl mk/reset_domains.mk)
	@rm -rf $(RESET_DOMAINS_FAULT_DIR) && mkdir -p $(RESET_DOMAINS_FAULT_DIR)/rtl $(RESET_DOMAINS_FAULT_DIR)/synth
	@files=$$(git show $(RESET_DOMAINS_RELEASE):$(DESIGN_JSON) | $(PYTHON) -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))") \
	    && test -n "$$files" || { echo "reset_domains: FAIL no file list in $(RESET_DOMAINS_RELEASE):$(DESIGN_JSON)"; exit 1; }; \
	for file in $$files $(SDC); do \
	    mkdir -p $(RESET_DOMAINS_FAULT_DIR)/$$(dirname $$file); \
	    git show $(RESET_DOMAINS_RELEASE):$$file > $(RESET_DOMAINS_FAULT_DIR)/$$file \
	        || { echo "reset_domains: FAIL git show $(RESET_DOMAINS_RELEASE):$$file"; exit 1; }; \
	done; \
	printf '$(RESET_DOMAINS_FAULT_DIR)/%s\n' $$files > $(RESET_DOMAINS_FAULT_DIR)/files.txt
	$(SYNTH) $(RESET_DOMAINS_FAULT_DIR)/synth $(SYNTH_THREADS) $(RESET_DOMAINS_FAULT_DIR)/$(SDC) \
	    $$(cat $(RESET_DOMAINS_FAULT_DIR)/files.txt) > $(RESET_DOMAINS_FAULT_DIR)/synth.log 2>&1 \
	    || (tail -30 $(RESET_DOMAINS_FAULT_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(RESET_DOMAINS_FAULT_DIR)/synth.log

# UNMASKED TAKE
# This RTL with the configuration take left unmasked, synthesized alike, on
# which the check must find the copy gate's enable not masked.
RESET_DOMAINS_UNMASKED_PATCH := tests/reset_domains/unmasked_take.patch
RESET_DOMAINS_UNMASKED_DIR := $(CHECKS)/reset_domains_unmasked
RESET_DOMAINS_UNMASKED_NETLIST := $(RESET_DOMAINS_UNMASKED_DIR)/synth/$(DESIGN).v

$(RESET_DOMAINS_UNMASKED_NETLIST): $(call hashes,$(RTL_FILES) $(SDC) $(RESET_DOMAINS_UNMASKED_PATCH) tools/synth.tcl tools/tools.mk flow/demod/setup.tcl mk/reset_domains.mk)
	@rm -rf $(RESET_DOMAINS_UNMASKED_DIR) && mkdir -p $(RESET_DOMAINS_UNMASKED_DIR)/synth $(RESET_DOMAINS_UNMASKED_DIR)/constraints
	@cp -r rtl $(RESET_DOMAINS_UNMASKED_DIR)/ && cp $(SDC) $(RESET_DOMAINS_UNMASKED_DIR)/$(SDC)
	@patch -p1 -s --no-backup-if-mismatch -d $(RESET_DOMAINS_UNMASKED_DIR) < $(RESET_DOMAINS_UNMASKED_PATCH) \
	    || { echo "reset_domains: FAIL $(RESET_DOMAINS_UNMASKED_PATCH) does not apply"; exit 1; }
	$(SYNTH) $(RESET_DOMAINS_UNMASKED_DIR)/synth $(SYNTH_THREADS) $(RESET_DOMAINS_UNMASKED_DIR)/$(SDC) \
	    $(addprefix $(RESET_DOMAINS_UNMASKED_DIR)/,$(RTL_FILES)) > $(RESET_DOMAINS_UNMASKED_DIR)/synth.log 2>&1 \
	    || (tail -30 $(RESET_DOMAINS_UNMASKED_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(RESET_DOMAINS_UNMASKED_DIR)/synth.log

# The release's netlist must fail with its known pairs, the unmasked take
# with its gate, and copies of the release's inputs with one fault each with
# their own message.
test-reset-domains: $(RESET_DOMAINS_FAULT_NETLIST) $(RESET_DOMAINS_UNMASKED_NETLIST)
	RESET_DOMAINS_CHECK="$(RESET_DOMAINS_CHECK)" NETLIST=$(RESET_DOMAINS_FAULT_NETLIST) \
	    UNMASKED_NETLIST=$(RESET_DOMAINS_UNMASKED_NETLIST) \
	    CELL_LIBERTY=$(firstword $(SLOW_LIBS)) FAULT_DIR=$(RESET_DOMAINS_FAULT_DIR)/faults tests/reset_domains/run.sh
