# atrium_pm

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/checks.mk
