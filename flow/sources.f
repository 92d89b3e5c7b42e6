# =============================================================================
# sources.f : synthesis file list, paths from the repository root
# =============================================================================

rtl/avarua_ht.v
rtl/board_clocks.v
rtl/reset_sync.v
rtl/clock_monitor.v
rtl/slot_timing.v
rtl/slot_copy.v
rtl/register_file.v
rtl/spi_port.v
rtl/link_receiver.v
rtl/rx_capture.v
rtl/rx_lane.v
rtl/rx_tap_control.v
rtl/rx_frame.v
rtl/async_fifo.v
rtl/link_reader.v
rtl/crc16.v
rtl/read_schedule.v
rtl/stub_router.v
rtl/router_eta.v
rtl/ht_engine.v
rtl/bend_window.v
rtl/ht_column.v
rtl/ht_bin_ram.v
rtl/ht_walker.v
rtl/engine_queue.v
rtl/candidate_merger.v
rtl/merge_frame_buffer.v
rtl/link_transmitter.v
rtl/spy_sram.v
