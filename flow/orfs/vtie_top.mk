# Top level synthesis

export DESIGN_NAME = vtie_top
include $(PROJECT_ROOT)/flow/orfs/common.mk

# The partitions are black boxes here, taken from their own timing views
CHANNEL_FILES = vtie_channel.sv vtie_lane_rx.sv vtie_elastic_buffer.sv vtie_deskew.sv \
    vtie_crc_check.sv vtie_record_decode.sv vtie_clock_mux.sv
export VERILOG_FILES = $(filter-out $(addprefix %/,$(CHANNEL_FILES)),$(wildcard $(PROJECT_ROOT)/rtl/*.sv)) \
    $(PROJECT_ROOT)/flow/cells/vtie_clock_mux.v
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
    $(PROJECT_ROOT)/build/vtie_channel/views/vtie_channel_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(PROJECT_ROOT)/build/vtie_channel/views/vtie_channel.lef
export SDC_FILE = $(PROJECT_ROOT)/constraints/vtie_top.func.sdc
