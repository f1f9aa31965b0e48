# =============================================================================
# tests.mk
# Muon hold, BIST, port select and ring wrap benches
# =============================================================================

TESTS := $(BUILD)/tests

.PHONY: mends release31 muon-hold bist-request bist-select \
        muon-hold-release31 bist-request-release31 bist-select-release31 bench-run \
        ring-wrap ring-wrap-planted

mends: muon-hold bist-request bist-select muon-hold-release31 bist-request-release31 bist-select-release31 \
       ring-wrap ring-wrap-planted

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

# $(call expect_failure,LIST,LOG,MESSAGE[,SOURCES])
define expect_failure
@if $(MAKE) --no-print-directory bench-run BENCH_LIST=$(1) BENCH_SOURCES="$(or $(4),-f $(RELEASE31)/files.f)" \
    BENCH_LOG=$(2); then \
    echo "$@: the bench passed on $(if $(4),the faulty,release 3.1's) RTL"; exit 1; fi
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

# -----------------------------------------------------------------------------
# Pending-hit ring
# -----------------------------------------------------------------------------

# The ring bench must pass on the RTL and fail on a copy whose full flag
# compares the write pointer's wrap bit with bit 11 of the fetch pointer,
# which an empty ring then reads as full in pointer quarters 1 and 2.
RING_PLANTED  := $(BUILD)/tests/ring_planted
RING_FULL_OLD := assign ring_full = (write_pointer\[12\] != fetch_pointer\[12\]) & (write_pointer\[11:0\] == fetch_pointer\[11:0\]);
RING_WRAP_BAD := vetoed for overflow with the ring empty

ring-wrap:
	$(call rate_run,tests/ring/ring_wrap_tb.f,$(RTL_FILES),$(TESTS)/ring_wrap.log,$(CORE_PERIOD),)

ring-wrap-planted:
	rm -rf $(RING_PLANTED) && mkdir -p $(RING_PLANTED)/rtl
	for file in $(RTL_FILES); do cp $$file $(RING_PLANTED)/$$file || exit 1; done
	sed -i '/$(RING_FULL_OLD)/s/fetch_pointer\[12\]/fetch_pointer[11]/' $(RING_PLANTED)/rtl/gate_ring.sv
	@changed=$$(diff rtl/gate_ring.sv $(RING_PLANTED)/rtl/gate_ring.sv | grep -c '^[<>]'); \
	    test "$$changed" -eq 2 || { echo "$@: the planted change touched $$changed lines, not one"; exit 1; }
	$(call expect_failure,tests/ring/ring_wrap_tb.f,$(RING_PLANTED)/ring_wrap.log,$(RING_WRAP_BAD),$(addprefix $(RING_PLANTED)/,$(RTL_FILES)))

bench-run:
	$(call rate_run,$(BENCH_LIST),$(BENCH_SOURCES),$(BENCH_LOG),$(CORE_PERIOD),)
