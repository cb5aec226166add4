// ----------------------------------------------------------------------------
// rx_io_read.sv : io buffer read side, ordering hold and io port
// ----------------------------------------------------------------------------

module rx_io_read (
  input  logic          clk,
  input  logic          rst_valid_n,
  input  logic          rst_n,
  input  logic          rst_link_n,
  input  logic          scan_en,

  // from the link side, not yet synchronized
  input  logic [7:0]    write_gray,
  input  logic [7:0]    dispatched_gray,
  input  logic          quiet,
  input  logic [63:0]   mark_memory,

  // macros
  output logic          read_enable,
  output logic [6:0]    read_address,
  input  logic [1087:0] read_data,
  output logic [7:0]    read_gray,

  // bank returns
  input  logic [39:0]   bank_delivered,
  input  logic [39:0]   bank_delivered_after,
  input  logic [3:0]    channel_ready,
  input  logic [39:0]   bank_dispatched,
  input  logic [3:0]    bank_head_valid,
  input  logic [31:0]   bank_head_snap,
  input  logic [3:0]    bank_head_wait,

  // io port
  output logic          io_valid,
  output logic [1023:0] io_data,
  output logic          io_last,
  output logic [13:0]   io_token,
  output logic          io_err,
  input  logic          io_ready,

  // to the banks
  output logic [7:0]    delivered,
  output logic [7:0]    dispatched,
  output logic          head_valid,
  output logic [39:0]   head_snap,
  output logic          head_untrusted,
  output logic          out_marked,

  output logic          ready,
  output logic          parity_event
);

  import rx_pkg::*;

  localparam int GROUPS    = 16;
  localparam int SIDE_LSB  = 16;
  localparam int SIDE_BITS = 40;

  logic link_in_reset;

  assign link_in_reset = !rst_link_n;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic [7:0] write_gray_core;
  logic [7:0] dispatched_gray_core;
  logic       quiet_core;

  rx_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_link_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rx_sync #(
    .WIDTH (8)
  ) u_dispatched_sync (
    .clk   (clk),
    .rst_n (rst_link_n),
    .d     (dispatched_gray),
    .q     (dispatched_gray_core)
  );

  rx_sync #(
    .WIDTH (1)
  ) u_quiet_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (quiet),
    .q     (quiet_core)
  );

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      dispatched <= '0;
    end else begin
      dispatched <= 8'(gray_to_bin(16'(dispatched_gray_core)));
    end
  end

  // ==========================================================================
  // Bank returns register
  // ==========================================================================

  // The returns come from the far end of each row, so they are registered
  // here. A late delivered count only holds a head longer.
  logic [39:0] returned_delivered;
  logic [39:0] returned_dispatched;
  logic [3:0]  returned_head_valid;
  logic [31:0] returned_head_snap;
  logic [3:0]  returned_head_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_delivered  <= '0;
      returned_dispatched <= '0;
      returned_head_valid <= '0;
      returned_head_snap  <= '0;
      returned_head_wait  <= '0;
    end else begin
      returned_delivered  <= bank_delivered;
      returned_dispatched <= bank_dispatched;
      returned_head_valid <= bank_head_valid;
      returned_head_snap  <= bank_head_snap;
      returned_head_wait  <= bank_head_wait;
    end
  end

  // Early bank counts
  //
  // Each bank also returns its count after the beat it presents, and the
  // channel readies are registered here beside the returns. A bank's count
  // is then known in the cycle after its transfer, a cycle ahead of
  // returned_delivered. With no beat presented the two returned counts are
  // equal, so the ready alone picks between them.
  logic [39:0] returned_after;
  logic [3:0]  returned_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_after <= '0;
      returned_taken <= '0;
    end else begin
      returned_after <= bank_delivered_after;
      returned_taken <= channel_ready;
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  // Kept through a core reset: only the link reset clears it.
  logic [7:0] read_pointer;
  logic [7:0] read_next;
  logic       empty;
  logic       core_up;
  logic       running;
  logic       issue;
  logic       discard_step;
  logic       advance;

  assign empty        = read_gray == write_gray_core;
  assign read_next    = read_pointer + 8'd1;
  assign discard_step = core_up && !running && !link_in_reset && !empty;
  assign advance      = issue || discard_step;
  assign read_address = read_pointer[6:0];

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (advance) begin
      read_pointer <= read_next;
      read_gray    <= 8'(bin_to_gray(16'(read_next)));
    end
  end

  // ==========================================================================
  // Arriving word
  // ==========================================================================

  logic              inflight;
  logic              inflight_mark;
  logic              arrive;
  logic [1023:0]     arrive_data;
  logic [63:0]       arrive_side;
  logic [GROUPS-1:0] arrive_group_error;
  logic              arrive_side_error;
  logic              arrive_error;

  assign arrive      = inflight && !link_in_reset;
  assign arrive_data = read_data[1023:0];
  assign arrive_side = read_data[1087:1024];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight      <= 1'b0;
      inflight_mark <= 1'b0;
    end else begin
      inflight      <= issue;
      inflight_mark <= mark_memory[read_pointer[6:1]];
    end
  end

  // parity on the way in
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      arrive_group_error[g] = ^{arrive_data[64*g +: 64], arrive_side[g]};
    end
  end

  assign arrive_side_error = ^arrive_side;
  assign arrive_error      = (|arrive_group_error) || arrive_side_error;

  // ==========================================================================
  // Output stage control
  // ==========================================================================

  // Two flit registers alternate on the port, each of two word slots; slot s
  // is word s[0] of register s[1]. Words land from the macros in slot order
  // at land_slot, and the port shows the slot at port_slot, whose high bit
  // selects the register and whose low bit is io_last. Every load and every
  // read is decided from registers, so io_ready reaches only the slot valids,
  // the release flags, io_valid, port_slot and the delivered count and age.
  localparam int SLOTS = 4;

  logic             io_full;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_kept;
  logic [1:0]       port_slot;
  logic [1:0]       land_slot;
  logic             port_pair;
  logic             take;
  logic [1:0]       released;
  logic [1:0]       released_kept;
  logic [1:0]       released_hold;
  logic [1:0]       presented;
  logic [1:0]       first_mark;
  logic [1:0]       first_error;
  logic [1:0]       snap_error;
  logic [1:0]       flit_mark;
  logic [1:0]       flit_error;
  logic [1:0]       flit_stale;

  logic       head_pair;
  logic       head_now;
  logic [1:0] pair_release;
  logic       release_head;
  logic       lead_stop;
  logic       head_aged;
  logic [2:0] occupancy;
  logic       issue_base;

  assign port_pair = port_slot[1];
  assign io_last   = port_slot[0];
  assign take      = io_full && io_ready;

  for (genvar p = 0; p < 2; p++) begin : g_presented
    assign presented[p] = io_full && port_pair == 1'(p);
  end

  // The head is the oldest flit not yet released. Its second word may land
  // in the cycle of the release. A flit released behind the one on the port
  // stays the reported head, with the snapshot it was released on, so that
  // the banks' lead stop still holds while the port is not ready.
  assign head_pair    = released[port_pair] ? !port_pair : port_pair;
  assign head_now     = slot_valid[{head_pair, 1'b0}] && !released[head_pair];
  assign release_head = pair_release[head_pair];

  // A read is issued only when its word finds a free slot without counting
  // on a transfer in this cycle. A first word may land while the second word
  // of the flit before it in that register is still on the port.
  assign occupancy  = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2])
                      + 3'(slot_valid[3]) + 3'(inflight);
  assign issue_base = running && !link_in_reset && !empty;
  assign issue      = issue_base && occupancy < 3'd4;

  assign read_enable = issue;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_load
    assign slot_load[s] = arrive && land_slot == 2'(s);
  end

  // A link reset keeps only what is left of the flit on the port and drops
  // every other word, released or not.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_kept
    assign slot_kept[s] = presented[s / 2] && (s % 2 == 1 || !io_last);
  end

  assign released_kept = released & ~({2{link_in_reset}} & ~presented);

  for (genvar p = 0; p < 2; p++) begin : g_released_hold
    assign released_hold[p] = released_kept[p] || (pair_release[p] && head_pair == 1'(p));
  end

  // next io_valid either way, io_ready only selecting
  (* keep *) logic valid_on_take;
  (* keep *) logic valid_on_hold;

  assign valid_on_take = io_last ? released_hold[!port_pair] : 1'b1;
  assign valid_on_hold = released_hold[port_pair];

  // ==========================================================================
  // Valids and pointers
  // ==========================================================================

  localparam int DATA_GROUPS = 8;

  (* keep *) logic [1:0] port_slot_copy [DATA_GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_full    <= 1'b0;
      slot_valid <= '0;
      released   <= '0;
      port_slot  <= '0;
      for (int g = 0; g < DATA_GROUPS; g++) begin
        port_slot_copy[g] <= '0;
      end
    end else begin
      io_full <= (io_ready && io_full) ? valid_on_take : valid_on_hold;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= slot_load[s]
                         || (slot_valid[s] && !(take && port_slot == 2'(s))
                             && !(link_in_reset && !slot_kept[s]));
      end
      for (int p = 0; p < 2; p++) begin
        released[p] <= released_hold[p] && !(take && port_slot == {1'(p), 1'b1});
      end
      if (take) begin
        port_slot <= port_slot + 2'd1;
        for (int g = 0; g < DATA_GROUPS; g++) begin
          port_slot_copy[g] <= port_slot + 2'd1;
        end
      end
    end
  end

  // The port's valid falls at once on the core reset and feeds nothing here.
  // The logic reads io_full, which the reset clears a cycle or two later.
  always_ff @(posedge clk or negedge rst_valid_n) begin
    if (!rst_valid_n) begin
      io_valid <= 1'b0;
    end else begin
      io_valid <= (io_ready && io_full) ? valid_on_take : valid_on_hold;
    end
  end

  // After a link reset the next word lands where the port goes next, so the
  // port never turns to a register that the reset emptied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_slot <= '0;
    end else if (link_in_reset) begin
      land_slot <= io_full ? {!port_pair, 1'b0} : port_slot;
    end else if (arrive) begin
      land_slot <= land_slot + 2'd1;
    end
  end

  // ==========================================================================
  // Flit registers
  // ==========================================================================

  // The head is judged on what came with the first word. The flit on the
  // port reads what came with the second word, because the next first word
  // may already have taken the first slot. A flit that a link reset catches
  // on the port is finished but not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_mark   <= '0;
      first_error  <= '0;
      snap_error   <= '0;
      flit_mark    <= '0;
      flit_error   <= '0;
      flit_stale   <= '0;
      parity_event <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (slot_load[2*p]) begin
          first_mark[p]  <= inflight_mark;
          first_error[p] <= arrive_error;
          snap_error[p]  <= arrive_side_error;
        end
        if (slot_load[2*p+1]) begin
          flit_mark[p]  <= inflight_mark;
          flit_error[p] <= first_error[p] || arrive_error;
          flit_stale[p] <= 1'b0;
        end else if (link_in_reset && presented[p]) begin
          flit_stale[p] <= 1'b1;
        end
      end
      parity_event <= release_head
                      && (slot_valid[{head_pair, 1'b1}] ? flit_error[head_pair]
                                                       : first_error[head_pair] || arrive_error);
    end
  end

  logic [1023:0]        slot_data [SLOTS];
  logic [SIDE_BITS-1:0] flit_snap [2];
  logic [13:0]          flit_token [2];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clock;

    rx_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_load[s]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data[s] <= arrive_data;
    end

    // the snapshot comes with the first word, the token with the second
    if (s % 2 == 0) begin : g_first
      always_ff @(posedge slot_clock) begin
        flit_snap[s / 2] <= arrive_side[SIDE_LSB +: SIDE_BITS];
      end
    end else begin : g_second
      always_ff @(posedge slot_clock) begin
        flit_token[s / 2] <= arrive_side[29:16];
      end
    end
  end

  // ==========================================================================
  // io port
  // ==========================================================================

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_port_data
    assign io_data[128*g +: 128] = slot_data[port_slot_copy[g]][128*g +: 128];
  end

  assign io_token = flit_token[port_pair];
  assign io_err   = flit_error[port_pair];

  // Marked flits released and not yet delivered, for the banks. The flag
  // falls a cycle after the last beat leaves, which only holds a bank longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_marked <= 1'b0;
    end else begin
      out_marked <= !link_in_reset
                    && ((|(released & flit_mark & ~flit_stale))
                        || (release_head && first_mark[head_pair]));
    end
  end

  // ==========================================================================
  // Ordering hold
  // ==========================================================================

  logic                 deliver_on_take;
  logic                 head_bad;
  logic [2:0]           head_age;
  logic                 capturing;
  logic [SIDE_BITS-1:0] captured_snap;
  logic [SIDE_BITS-1:0] head_effective;
  logic [3:0]           bank_lead;

  assign deliver_on_take = io_full && io_last && flit_mark[port_pair] && !flit_stale[port_pair];
  assign head_bad  = head_now && snap_error[head_pair];
  assign capturing = head_age < 3'd4;
  assign head_aged = head_age == 3'd5;

  // A head with a bad sideband waits on the banks' dispatched counts. They
  // are sampled for four cycles, because a bank's count reaches this domain
  // a little later than the io write pointer, and judged in the fifth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age      <= '0;
      captured_snap <= '0;
    end else begin
      if (!head_now || release_head) begin
        head_age <= '0;
      end else if (head_bad && !head_aged) begin
        head_age <= head_age + 3'd1;
      end
      if (head_bad && capturing) begin
        captured_snap <= returned_dispatched;
      end
    end
  end

  assign head_effective = snap_error[head_pair] ? captured_snap : flit_snap[head_pair];

  // A bank's head_wait comes back some cycles after this path's delivered
  // count moves, so it may still show a wait that a marked flit just ended.
  // The release on it is therefore taken only with no marked flit in the
  // output stage and none delivered in the last six cycles.
  logic [2:0] marked_age;
  logic       wait_usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_age <= 3'd7;
    end else if (deliver_on_take && io_ready) begin
      marked_age <= '0;
    end else if (marked_age != 3'd7) begin
      marked_age <= marked_age + 3'd1;
    end
  end

  assign wait_usable = !out_marked && marked_age >= 3'd6;

  // Release of either pair as head
  //
  // Every count is compared before and after its beat, the registered
  // channel ready selecting, against each pair's snapshot and against the
  // captured one. The sideband error and then the head pair select only
  // results, which keeps both selects off the compares.
  logic [3:0] met_captured;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      met_captured[b] = returned_taken[b]
                        ? count_reached(16'(returned_after[10*b +: 10]),
                                        16'(captured_snap[10*b +: 10]), BANK_COUNT_WIDTH)
                        : count_reached(16'(returned_delivered[10*b +: 10]),
                                        16'(captured_snap[10*b +: 10]), BANK_COUNT_WIDTH);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair_release
    logic [3:0] met_flit;
    logic [3:0] bank_met;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        met_flit[b] = returned_taken[b]
                         ? count_reached(16'(returned_after[10*b +: 10]),
                                         16'(flit_snap[p][10*b +: 10]), BANK_COUNT_WIDTH)
                         : count_reached(16'(returned_delivered[10*b +: 10]),
                                         16'(flit_snap[p][10*b +: 10]), BANK_COUNT_WIDTH);
        bank_met[b] = snap_error[p]
                         ? met_captured[b] || (wait_usable && returned_head_wait[b])
                         : met_flit[b];
      end
    end

    assign pair_release[p] = slot_valid[2*p] && !released[p]
                             && (slot_valid[2*p+1] || slot_load[2*p+1])
                             && running && !link_in_reset
                             && (&bank_met) && (!snap_error[p] || head_aged)
                             && !(first_mark[p] && lead_stop);
  end

  // Lead stop: marked flits stop while this path leads a waiting bank head's
  // snapshot by 48 or more. The lead and the flits this path can hold (64 in
  // the buffer and a few in flight) stay below half the 8-bit window. A bank
  // head that waits for this path gives a negative lead and stops nothing.
  logic [7:0] bank_lead_count [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_lead_count[b] = delivered - returned_head_snap[8*b +: 8];
      bank_lead[b] = returned_head_valid[b]
                     && !bank_lead_count[b][7]
                     && (bank_lead_count[b][6] || (bank_lead_count[b][5] && bank_lead_count[b][4]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_stop      <= 1'b0;
      head_valid     <= 1'b0;
      head_snap      <= '0;
      head_untrusted <= 1'b0;
    end else begin
      lead_stop      <= |bank_lead;
      head_valid     <= slot_valid[{head_pair, 1'b0}];
      head_untrusted <= head_bad;
      if (!released[head_pair]) begin
        head_snap <= head_effective;
      end
    end
  end

  // ==========================================================================
  // Delivered count and readiness
  // ==========================================================================

  logic       settle;
  logic [7:0] delivered_next;

  assign delivered_next  = delivered + 8'd1;
  assign settle  = core_up && !running && !link_in_reset && quiet_core && empty
                   && !io_full && slot_valid == '0 && !inflight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up   <= 1'b0;
      running   <= 1'b0;
      delivered <= '0;
    end else begin
      core_up <= 1'b1;
      if (link_in_reset) begin
        running   <= 1'b0;
        delivered <= '0;
      end else if (settle) begin
        running   <= 1'b1;
        delivered <= dispatched;
      end else if (deliver_on_take && io_ready) begin
        delivered <= delivered_next;
      end
    end
  end

  assign ready = running;

endmodule
