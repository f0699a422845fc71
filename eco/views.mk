# ----------------------------------------------------------------------------
# views.mk : the hand-off views recipe on the ECO's build folder
# ----------------------------------------------------------------------------

FLOW_DESIGN := alcester_ldpc
FINAL_STAMP := $(FLOW_BUILD)/6_final.$(FINAL_HASH).stamp

include flow/views.mk

.PHONY: flow-force
flow-force:
