include flow/weever_ddc.mk

# Release 1.2's RTL, patched into a copy under build/, with release 1.1's
# settings. Its netlist goes to the flow variant eco.
export FLOW_VARIANT = eco
export VERILOG_FILES = $(sort $(wildcard build/eco/src/rtl/lib/*.sv)) \
                       $(sort $(wildcard build/eco/src/rtl/top/*.sv)) \
                       build/eco/src/rtl/weever_ddc.sv
