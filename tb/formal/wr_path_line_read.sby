[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top wr_path --timescale 1ns/1ps --ignore-timing wr_path.sv wr_path_line_read.sv
prep -top wr_path

[files]
../../rtl/channel/wr_path.sv
wr_path_line_read.sv
