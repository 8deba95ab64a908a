# tcc_top with black-box partitions

include $(dir $(DESIGN_CONFIG))config.mk

# Synthesis
# The partitions keep the ports of their RTL and nothing else, so this
# netlist needs no views and serves the early constraint check alone.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tcc_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/tcc_top*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/tcc_slice*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/tcc_ingest*.sv) \
                       $(PROJECT_DIR)/rtl/tcc_bank_ram.sv \
                       $(PROJECT_DIR)/rtl/tcc_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/tcc_reset_sync_async.sv \
                       $(PROJECT_DIR)/rtl/tcc_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/tcc_event_ram.sv
export SYNTH_BLACKBOXES = tcc_slice tcc_ingest
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# The slice RTL names the tag bank macro, so its view is read as well.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
