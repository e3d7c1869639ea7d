export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = weever_ddc
export DESIGN_NICKNAME = weever_ddc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUFFER   = RM_IHPSG13_2P_1024x32_c2_bm_bist
CHANNEL  = $(if $(CHANNEL_VIEWS),$(CHANNEL_VIEWS),build/flow/ddc_channel/views)

# SOURCES
# The partitions are hardened apart and come in through their views, whose
# Liberty cell stands for ddc_channel here, so its RTL is left out.
export VERILOG_FILES = $(sort $(wildcard rtl/lib/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv)) \
                       rtl/weever_ddc.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/sdc/weever_ddc_func.sdc

# MACROS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BUFFER).lef \
                              $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
                              $(CHANNEL)/ddc_channel.lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(BUFFER)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                              $(CHANNEL)/ddc_channel_slow.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(CHANNEL)/ddc_channel_slow.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BUFFER).gds

# SYNTHESIS
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold
export NUM_CORES = 4
