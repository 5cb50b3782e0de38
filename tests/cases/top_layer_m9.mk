# Expect: layers FAIL
# Settings that let signals reach M9, which carries power only
include $(DBA_ROOT)/flow/config.mk
export MAX_ROUTING_LAYER = M9
