`verilator_config
// each unit reads only its own fields of the configuration
lint_off -rule UNUSEDSIGNAL -file "*" -match "*'cfg'*"
// the multiplier's unused cascade and register outputs stay open
lint_off -rule PINCONNECTEMPTY -file "*calib_channel.sv"
lint_off -rule PROCASSINIT -file "*MULT18X18D.v"
