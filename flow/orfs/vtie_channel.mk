# Channel partition synthesis

export DESIGN_NAME = vtie_channel
include $(PROJECT_ROOT)/flow/orfs/common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
    vtie_sync.sv vtie_reset_sync.sv \
    vtie_lane_rx.sv vtie_elastic_buffer.sv vtie_deskew.sv vtie_crc_check.sv \
    vtie_record_decode.sv vtie_channel.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vtie_channel.func.sdc

# Clock muxes from fixed cells, so that the constraints find them by name
export VERILOG_FILES += $(PROJECT_ROOT)/flow/cells/vtie_clock_mux.v
