yosys -import

set out build/ooc_filter
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set rtl rtl/shape/template_filter.sv

# the filter alone, for its cell counts
read_slang $cells $rtl --top template_filter
hierarchy -top template_filter
synth_ecp5 -top template_filter -nowidelut -json $out/template_filter.json
tee -o $out/stat_filter.txt stat
design -reset

# with boundary registers, for timing
read_slang $cells $rtl flow/ooc/template_filter_ooc.sv --top template_filter_ooc
hierarchy -top template_filter_ooc
synth_ecp5 -top template_filter_ooc -nowidelut -json $out/template_filter_ooc.json
tee -o $out/stat_ooc.txt stat
