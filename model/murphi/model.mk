# Murphi models of the read protocol and the ordering pipeline (make model)

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=300 sh $(MODEL_SOURCE)/run_model.sh $(MODEL_BUILD)
MESSAGES := $(MODEL_SOURCE)/sqp_messages.m
ORDERING := $(MODEL_SOURCE)/sqp_ordering.m

# Command mixes of the ordering runs
NO_SPLIT := OFFER_LIST_KEYED_SPLIT=false OFFER_LIST_INLINE_SPLIT=false WITH_ELEMENT_STALL=false
NO_LISTS := OFFER_LIST_KEYED_1=false OFFER_LIST_KEYED_2=false OFFER_LIST_INLINE_1=false OFFER_LIST_INLINE_2=false $(NO_SPLIT)
INLINE_MIX := OFFER_INLINE_2=false $(NO_LISTS) WITH_DOORBELL=false WITH_RDREQ_STALL=false
LIST_MIX := OFFER_PLAIN=false OFFER_BAD=false OFFER_LIST_KEYED_1=false OFFER_INLINE_2=false OFFER_INLINE_3=false $(NO_SPLIT) WITH_DOORBELL=false WITH_RDREQ_STALL=false WITH_CAP_STALL=false
DOORBELL_MIX := OFFER_BAD=false OFFER_INLINE_2=false OFFER_INLINE_3=false $(NO_LISTS) WITH_ERRORS=false WITH_RDREQ_STALL=false
FAULT_MIX := OFFER_PLAIN=false OFFER_BAD=false OFFER_INLINE_3=false $(NO_LISTS) WITH_DOORBELL=false WITH_RDREQ_STALL=false WITH_CAP_STALL=false CHECK_LIVENESS=false
SPLIT_MIX := OFFER_PLAIN=false OFFER_BAD=false OFFER_LIST_KEYED_1=false OFFER_LIST_KEYED_2=false OFFER_LIST_INLINE_1=false OFFER_LIST_INLINE_2=false WITH_DOORBELL=false WITH_RDREQ_STALL=false WITH_CAP_STALL=false

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	$(MODEL_RUN) messages $(MESSAGES) pass || status=1; \
	$(MODEL_RUN) messages_free_at_report $(MESSAGES) "completion for a tag that is not outstanding|tag reissued while outstanding" FREE_AT_REPORT=true || status=1; \
	$(MODEL_RUN) messages_engine_reset_late $(MESSAGES) "stale completion landed in a reused tag" ENGINE_TAKES_BEFORE_RESET=true || status=1; \
	$(MODEL_RUN) messages_outstanding_at_allocation $(MESSAGES) "stale completion landed in a reused tag" OUTSTANDING_AT_ALLOCATION=true || status=1; \
	$(MODEL_RUN) ordering_inline $(ORDERING) pass $(INLINE_MIX) CHECK_LIVENESS=false COMMAND_BUDGET=4 || status=1; \
	$(MODEL_RUN) ordering_inline_liveness $(ORDERING) pass $(INLINE_MIX) OFFER_BAD=false WITH_CAP_STALL=false NUM_SLOTS=2 || status=1; \
	$(MODEL_RUN) ordering_lists $(ORDERING) pass $(LIST_MIX) CHECK_LIVENESS=false COMMAND_BUDGET=3 || status=1; \
	$(MODEL_RUN) ordering_doorbell $(ORDERING) pass $(DOORBELL_MIX) CHECK_LIVENESS=false COMMAND_BUDGET=5 || status=1; \
	$(MODEL_RUN) ordering_split_lists $(ORDERING) pass $(SPLIT_MIX) CHECK_LIVENESS=false COMMAND_BUDGET=3 || status=1; \
	$(MODEL_RUN) ordering_split_lists_liveness $(ORDERING) pass $(SPLIT_MIX) NUM_SLOTS=2 || status=1; \
	$(MODEL_RUN) ordering_exception_fault $(ORDERING) "deadlock" $(FAULT_MIX) WITH_ERRORS=false EXCEPTION_WITHOUT_ALL_TAGS=true COMMAND_BUDGET=4 || status=1; \
	$(MODEL_RUN) ordering_free_at_report $(ORDERING) "tag reissued while outstanding|completion for a tag that is not outstanding" $(FAULT_MIX) NUM_SLOTS=2 FREE_AT_REPORT=true || status=1; \
	$(MODEL_RUN) ordering_list_reserve_fault $(ORDERING) "deadlock" $(SPLIT_MIX) OFFER_INLINE_1=false OFFER_INLINE_3=false OFFER_LIST_INLINE_SPLIT=false WITH_ERRORS=false CHECK_LIVENESS=false NUM_SLOTS=2 COMMAND_BUDGET=2 LIST_WITHOUT_RESERVE=true || status=1; \
	exit $$status
