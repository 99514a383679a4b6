# ORFS synthesis of amt_top, with amt_port as a hardened block

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_VIEWS ?= $(PROJECT_ROOT)/build/amt_port

export PLATFORM = asap7
export DESIGN_NAME = amt_top
export DESIGN_NICKNAME = amt_top

# sources
# The build rules read this list too, one file a line, for the synthesis stage's inputs.
TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  amt_pkg.sv \
  amt_clock_gate.sv \
  amt_sync.sv \
  amt_axi_slave.sv \
  amt_chain_head.sv \
  amt_run_control.sv \
  amt_top.sv \
  )
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/amt_top/func.sdc

# the placed partition, read as a black box from its abstract
export ADDITIONAL_LEFS = $(PORT_VIEWS)/amt_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/amt_port_slow.lib

# library
# The slow corner maps the logic. Flops and clock buffers come from RVT, the
# first flavour named, and LVT is free to use.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# mapping
# The stock adder map gives slow carry chains in this kit, so ABC maps the
# adders. Its area script is the one that maps for delay here.
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
