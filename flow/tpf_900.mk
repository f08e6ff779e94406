# Rawson-TPF 900 MHz grade on ASAP7

TPF_900_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Core clock: 900 MHz. constraints/tpf_common.sdc reads the period from the environment.
export TPF_CORE_PERIOD = 1111

# Sources and results
TPF_DESIGN = $(TPF_900_DIR)/build/tpf_900/design.json
export WORK_HOME = $(TPF_900_DIR)/build/tpf_900

include $(TPF_900_DIR)/flow/product.mk
