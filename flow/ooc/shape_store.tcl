yosys -import

set out build/ooc_store
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set rtl [list rtl/common/digitizer_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
  rtl/common/cdc_reset_pair.sv rtl/common/cdc_pulse.sv rtl/common/cdc_async_fifo.sv rtl/shape/shape_store.sv]

# the coefficient store alone, with the options of the image's synthesis
read_slang $cells {*}$rtl --top shape_store
hierarchy -top shape_store
synth_ecp5 -top shape_store -nowidelut -json $out/shape_store.json
tee -o $out/stat_store.txt stat
