rtl/rx_pkg.sv
rtl/rx_bank.sv
rtl/rx_bank_chunk_pipe.sv
rtl/rx_bank_hdr_pipe.sv
rtl/rx_bank_lane_fifo.sv
rtl/rx_bank_out.sv
rtl/rx_bank_read.sv
rtl/rx_bank_returns.sv
rtl/rx_bank_write.sv
rtl/rx_clock_gate.sv
rtl/rx_core_ctl.sv
rtl/rx_credit_return.sv
rtl/rx_flit_in.sv
rtl/rx_io_path.sv
rtl/rx_io_read.sv
rtl/rx_io_write.sv
rtl/rx_regs.sv
rtl/rx_reset_sync.sv
rtl/rx_secded_dec.sv
rtl/rx_secded_enc.sv
rtl/rx_sram_128x64.sv
rtl/rx_steer.sv
rtl/rx_steer_dispatch.sv
rtl/rx_sync.sv
rtl/rx_unpack.sv
tb/models/AND2x2_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeregfile_128x64.sv
tb/rx_steer_tb.sv
