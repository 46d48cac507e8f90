../rtl/common/digitizer_pkg.sv
../rtl/muon/muon_pkg.sv
../rtl/bus/bus_pkg.sv
../rtl/store/store_pkg.sv
../rtl/common/cdc_sync.sv
../rtl/common/reset_sync.sv
../rtl/common/cdc_reset_pair.sv
../rtl/common/cdc_pulse.sv
../rtl/common/cdc_handshake.sv
../rtl/common/cdc_async_fifo.sv
../rtl/common/pps_window.sv
../rtl/capture/adc_serial.sv
../rtl/capture/capture_front.sv
../rtl/capture/capture_align.sv
../rtl/capture/phase_sampler.sv
../rtl/capture/clock_monitor.sv
../rtl/capture/adc_capture.sv
../rtl/capture/aux_capture.sv
../rtl/dsp/pipe_delay.sv
../rtl/dsp/ram_delay.sv
../rtl/dsp/calib_channel.sv
../rtl/dsp/calib_merge.sv
../rtl/dsp/trigger_unit.sv
../rtl/muon/muon_histogram.sv
../rtl/muon/muon_channel.sv
../rtl/muon/muon_buffer.sv
../rtl/store/trace_slots.sv
../rtl/store/slot_manager.sv
../rtl/store/write_dma.sv
../rtl/store/read_dma.sv
../rtl/store/event_store.sv
../rtl/sdram/sdram_sequencer.sv
../rtl/sdram/sdram_controller.sv
../rtl/bus/host_bus.sv
../rtl/bus/register_file.sv
../rtl/bus/status_bridge.sv
../rtl/bus/config_copy.sv
../rtl/bus/event_crossing.sv
../rtl/bus/flash_bridge.sv
../rtl/bus/sys_status_regs.sv
../rtl/bus/sdram_status_regs.sv
../rtl/bus/aux_status_regs.sv
../rtl/bus/timestamp.sv
../rtl/shape/template_filter.sv
../rtl/shape/shape_trigger.sv
../rtl/shape/shape_store.sv
../rtl/bus/bus_unit.sv
../rtl/top/clock_reset.sv
../rtl/top/digitizer_top.sv
