export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ddc_channel
export DESIGN_NICKNAME = ddc_channel

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RING     = RM_IHPSG13_1P_1024x32_c2_bm_bist

# SOURCES
export VERILOG_FILES = $(sort $(wildcard rtl/channel/*.sv)) \
                       rtl/lib/clock_gate.sv \
                       rtl/lib/sram_ring.sv \
                       rtl/ddc_channel.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/sdc/ddc_channel_func.sdc

# RING MACROS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(RING).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(RING)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(RING)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(RING)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(RING)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(RING).gds

# SYNTHESIS
# The default ABC script leaves slow logic on this kit; the area script maps
# for delay and meets the period with margin.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold
export NUM_CORES = 4
