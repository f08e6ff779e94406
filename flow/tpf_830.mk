# Rawson-TPF 830 MHz product on ASAP7

TPF_830_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Core clock: 830 MHz. constraints/tpf_common.sdc reads the period from the environment.
export TPF_CORE_PERIOD = 1205

# Sources and results
TPF_DESIGN = $(TPF_830_DIR)/build/tpf_830/design.json
export WORK_HOME = $(TPF_830_DIR)/build/tpf_830

include $(TPF_830_DIR)/flow/product.mk
