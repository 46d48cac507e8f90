../rtl/shape/template_filter.sv
../rtl/shape/shape_trigger.sv
../rtl/shape/shape_store.sv
