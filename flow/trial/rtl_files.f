../../rtl/shape/template_filter.sv
../../rtl/shape/shape_trial.sv
