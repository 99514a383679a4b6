# Sugilite-AMT: port partition and top

.DEFAULT_GOAL := all
.PHONY: all

include flow/amt_port/rules.mk
-include flow/amt_top/rules.mk
include flow/ci.mk
include flow/timing.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/checks.mk
include flow/revb.mk
