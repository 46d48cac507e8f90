yosys -import

set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang $cells flow/ecp5_io_cells.v -F flow/rtl_files.f -G IMAGE=1 --top digitizer_top
hierarchy -top digitizer_top
synth_ecp5 -top digitizer_top -nowidelut -json build/synth/digitizer_top.json
tee -o build/synth/utilization.txt stat
