export DESIGN_NAME = narooma_vnf
export PLATFORM    = asap7

# RTL
LANES ?= 2
RTL_FILELIST ?= rtl/files.f
export VERILOG_FILES ?= $(shell sed -e 's://.*::' -e '/^[[:space:]]*$$/d' $(RTL_FILELIST) | \
  while read file; do if [ -f "$$file" ]; then echo $$file; else echo $(dir $(RTL_FILELIST))$$file; fi; done)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/narooma_vnf.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# Map at the slow corner. LVT comes first, so flops and tie cells are LVT, and the
# kit's adder map is left out because its FAx1/HAxp5 chains miss 941 ps at SS.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
