// Rollback sequencer with the journal sweep and the time base.
module sbr_rollback_seq
  import sbr_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            init_done,
  output logic [8:0]      now,
  // journal banks
  output logic [3:0]      sweep_request,
  output logic [3:0][7:0] sweep_row,
  output logic [3:0]      sweep_force,
  input  logic [3:0]      sweep_accept,
  input  logic [3:0]      sweep_data_valid,
  input  logic [3:0][63:0] sweep_data,
  input  logic [3:0][1:0] sweep_expired,
  output logic [3:0]      sweep_block,
  // insertion at DEC
  output logic            expired_valid,
  output logic [1:0]      expired_bank,
  output logic [7:0]      expired_set,
  output logic            expired_entry,
  output logic [1:0]      expired_slot,
  output logic [8:0]      expired_stamp,
  output logic            expired_more,     // a second entry waits behind the offered one
  output logic            expired_other,    // an entry waits in another bank
  input  logic            expired_early,    // the offered entry enters DEC unless the freeze holds it
  input  logic            freeze
);

  // A bank that has waited this long takes no new event read until its
  // sweep is taken. The limits differ by bank so that two blocks seldom meet. The sweep then goes ahead of the posted writes, so it
  // costs one read slot and no write slot, and every gap stays below 64
  // cycles.
  localparam logic [5:0] STARVED = 6'd36;

  typedef struct packed {
    logic       valid;
    logic [7:0] set;
    logic [1:0] slot;
    logic [8:0] stamp;
  } expired_t;

  // TIME BASE
  logic [5:0] cycle_q;
  logic [8:0] unit_q;

  always_ff @(posedge clk) begin
    if (reset || !init_done) begin
      cycle_q <= '0;
      unit_q <= '0;
    end
    else begin
      cycle_q <= cycle_q + 6'd1;
      if (cycle_q == 6'd63)
        unit_q <= unit_q + 9'd1;
    end
  end

  assign now = unit_q;

  // SWEEP PER JOURNAL BANK
  logic [3:0][7:0] pointer_q;
  logic [3:0][5:0] wait_q;
  expired_t        queue_q [4][2];
  logic [3:0]      starved;
  logic [3:0][1:0] take_entry;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign sweep_request[j] = init_done && !queue_q[j][0].valid && !queue_q[j][1].valid;
    assign sweep_row[j] = pointer_q[j];
    assign starved[j] = sweep_request[j] && wait_q[j] >= STARVED + 6'(4 * j);
    assign sweep_force[j] = starved[j];

    always_ff @(posedge clk) begin
      if (reset || !init_done) begin
        pointer_q[j] <= '0;
        wait_q[j] <= '0;
      end
      else begin
        if (sweep_data_valid[j])
          pointer_q[j] <= pointer_q[j] + 8'd1;
        if (sweep_accept[j] || !sweep_request[j])
          wait_q[j] <= '0;
        else if (wait_q[j] != 6'h3F)
          wait_q[j] <= wait_q[j] + 6'd1;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      journal_entry_t entry;

      assign entry = sweep_data[j][32*e +: 32];

      // The freeze arrives late, so it selects last.
      always_ff @(posedge clk) begin
        if (reset || !init_done)
          queue_q[j][e] <= '0;
        else if (sweep_data_valid[j])
          queue_q[j][e] <= {sweep_expired[j][e], pointer_q[j], entry.slot, entry.stamp};
        else
          queue_q[j][e].valid <= queue_q[j][e].valid && (freeze || !take_entry[j][e]);
      end
    end
  end

  assign sweep_block = starved & ~sweep_accept;

  // INSERTION, round robin over the banks
  logic [1:0] turn_q;
  logic       found;
  logic [1:0] pick_bank;
  logic       pick_entry;

  always_comb begin
    found = 1'b0;
    pick_bank = '0;
    pick_entry = 1'b0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] j;
      j = turn_q + 2'(step);
      if (!found && (queue_q[j][0].valid || queue_q[j][1].valid)) begin
        found = 1'b1;
        pick_bank = j;
        pick_entry = !queue_q[j][0].valid;
      end
    end
  end

  always_comb begin
    take_entry = '0;
    if (expired_early)
      take_entry[pick_bank][pick_entry] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      turn_q <= '0;
    else
      turn_q <= freeze || !expired_early ? turn_q : pick_bank + 2'd1;
  end

  assign expired_valid = found;
  assign expired_bank = pick_bank;
  assign expired_set = queue_q[pick_bank][pick_entry].set;
  assign expired_entry = pick_entry;
  assign expired_slot = queue_q[pick_bank][pick_entry].slot;
  assign expired_stamp = queue_q[pick_bank][pick_entry].stamp;

  // The round robin moves to another bank whenever one has an entry, so the
  // beat after the offered one shares no bank with it exactly when
  // expired_other is set.
  logic [3:0] bank_queued;

  for (genvar j = 0; j < 4; j++) begin : g_queued
    assign bank_queued[j] = queue_q[j][0].valid || queue_q[j][1].valid;
  end

  assign expired_other = (bank_queued & ~(4'b0001 << pick_bank)) != '0;
  assign expired_more = expired_other || (queue_q[pick_bank][0].valid && queue_q[pick_bank][1].valid);

endmodule
