[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --top own_cache --timescale 1ns/1ps --ignore-timing fakeram_256x64.sv sram_256x64.sv own_cache.sv own_cache_fill.sv
prep -top own_cache

[files]
../../rtl/models/fakeram_256x64.sv
../../rtl/common/sram_256x64.sv
../../rtl/top/own_cache.sv
own_cache_fill.sv
