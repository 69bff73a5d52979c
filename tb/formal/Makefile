BUILD ?= ../../build/formal

.PHONY: all rd_path_slots wr_path_line_read own_cache_fill

all: rd_path_slots wr_path_line_read own_cache_fill

rd_path_slots:
	sby -f -d $(BUILD)/rd_path_slots rd_path_slots.sby

wr_path_line_read:
	sby -f -d $(BUILD)/wr_path_line_read wr_path_line_read.sby

own_cache_fill:
	sby -f -d $(BUILD)/own_cache_fill own_cache_fill.sby
