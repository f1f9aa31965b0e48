# =============================================================================
# tests.mk
# Muon hold, BIST request and port select benches
# =============================================================================

TESTS := $(BUILD)/tests

.PHONY: mends release31 muon-hold bist-request bist-select \
        muon-hold-release31 bist-request-release31 bist-select-release31 bench-run

mends: muon-hold bist-request bist-select muon-hold-release31 bist-request-release31 bist-select-release31

# -----------------------------------------------------------------------------
# Release 3.1's RTL
# -----------------------------------------------------------------------------

# Release 3.0's RTL at the release commit of 3.1 with that commit's patch
# applied, all taken from git
RELEASE31        := $(BUILD)/release31
RELEASE31_COMMIT := a747067

release31:
	rm -rf $(RELEASE31) && mkdir -p $(RELEASE31)/rtl
	git show $(RELEASE31_COMMIT):design.json > $(RELEASE31)/design.json
	git show $(RELEASE31_COMMIT):eco/rtl.patch > $(RELEASE31)/rtl.patch
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(RELEASE31)/design.json) && test -n "$$files" && \
	for file in $$files; do git show $(RELEASE31_COMMIT):$$file > $(RELEASE31)/$$file || exit 1; done && \
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(RELEASE31) < $(RELEASE31)/rtl.patch && \
	for file in $$files; do echo $(RELEASE31)/$$file; done > $(RELEASE31)/files.f

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# Each bench must pass on the RTL and fail on release 3.1's with its own
# message. A failure for any other reason, such as a compile error, leaves
# that message out and fails the target.
MUON_HOLD_BAD    := muons dropped at or below the limit
BIST_REQUEST_BAD := BIST started after the release of rst_n
BIST_SELECT_BAD  := A_BIST_EN changed at .* next to the access edge

# $(call expect_failure,LIST,LOG,MESSAGE)
define expect_failure
@if $(MAKE) --no-print-directory bench-run BENCH_LIST=$(1) BENCH_SOURCES="-f $(RELEASE31)/files.f" \
    BENCH_LOG=$(2); then \
    echo "$@: the bench passed on release 3.1's RTL"; exit 1; fi
@grep -m 1 "$(3)" $(2) \
    || { echo "$@: no '$(3)' line in $(2)"; exit 1; }
endef

muon-hold:
	$(call rate_run,tests/muon/muon_hold_tb.f,$(RTL_FILES),$(TESTS)/muon_hold.log,$(CORE_PERIOD),)

bist-request:
	$(call rate_run,tests/bist/bist_request_tb.f,$(RTL_FILES),$(TESTS)/bist_request.log,$(CORE_PERIOD),)

bist-select:
	$(call rate_run,tests/bist/bist_select_tb.f,$(RTL_FILES),$(TESTS)/bist_select.log,$(CORE_PERIOD),)

muon-hold-release31: release31
	$(call expect_failure,tests/muon/muon_hold_tb.f,$(TESTS)/release31/muon_hold.log,$(MUON_HOLD_BAD))

bist-request-release31: release31
	$(call expect_failure,tests/bist/bist_request_tb.f,$(TESTS)/release31/bist_request.log,$(BIST_REQUEST_BAD))

bist-select-release31: release31
	$(call expect_failure,tests/bist/bist_select_tb.f,$(TESTS)/release31/bist_select.log,$(BIST_SELECT_BAD))

bench-run:
	$(call rate_run,$(BENCH_LIST),$(BENCH_SOURCES),$(BENCH_LOG),$(CORE_PERIOD),)
