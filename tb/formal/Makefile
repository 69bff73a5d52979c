BUILD ?= ../../build/formal

.PHONY: all rd_path_slots wr_path_line_read

all: rd_path_slots wr_path_line_read

rd_path_slots:
	sby -f -d $(BUILD)/rd_path_slots rd_path_slots.sby

wr_path_line_read:
	sby -f -d $(BUILD)/wr_path_line_read wr_path_line_read.sby
