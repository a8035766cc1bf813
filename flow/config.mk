export DESIGN_NAME = hodonin_roc
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES = $(HODONIN_RTL_FILES)
export SDC_FILE = $(HODONIN_SDC_FILE)

# kit views beyond the standard cells
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
# Map and size for the slow corner, because the 10 ns budget is set there.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
# ABC and the input pads are interchangeable buffers to Yosys, so the pads are barred from mapping.
export DONT_USE_CELLS += sg13g2_IOPad*
# Yosys runs on one thread so that the netlist does not depend on scheduling.
export YOSYS_MAX_THREADS = 1

# floorplan
export REMOVE_ABC_BUFFERS = 1

# placement
# Every port is a pad's own pin, so no port buffer is added.
export DONT_BUFFER_PORTS = 1
