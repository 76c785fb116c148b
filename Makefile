THREADS ?= 4
OPENROAD = openroad -exit -no_init -threads $(THREADS)
STAGE = scripts/stage.sh

.PHONY: all
all: tap_tile-place

include $(sort $(wildcard flow/*/rules.mk))

# continuous integration
.PHONY: ci-flow merlot_dce-early

merlot_dce-early: merlot_dce-synth
	signoff run signoff/merlot_dce.toml --early build/merlot_dce/1_synth.v --out build/signoff/merlot_dce.early

ci-flow: tap_tile-check tap_tile-early merlot_dce-early
