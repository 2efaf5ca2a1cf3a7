// Configuration registers, event counters and per-instrument order counts.
module sbr_config
  import sbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  // ACCESS AT JM
  input  logic              access_valid,
  input  logic [7:0]        access_address,
  input  logic              access_write,
  input  logic [31:0]       access_data,
  output logic [3:0]        response_status,
  output logic [31:0]       response_data,
  // COUNTING
  input  logic              count_reject,
  input  logic              count_rollback,
  input  logic              count_timeout,
  input  logic [1:0]        count_unjournaled,
  input  logic              count_saturate,
  input  logic              order_added,
  input  logic              order_removed,
  input  logic [4:0]        order_instrument,
  // SETTINGS
  output logic [31:0][15:0] window_base,
  output logic [31:0]       window_enable,
  output logic [8:0]        timeout
);

  localparam logic [7:0] ADDRESS_VERSION = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_COUNT_REJECT = 8'h03;
  localparam logic [7:0] ADDRESS_COUNT_SATURATE = 8'h07;

  logic [8:0]        timeout_q;
  logic [4:0][15:0]  counter_q;      // reject, rollback, timeout, unjournaled, saturate
  logic [31:0][15:0] base_q;
  logic [31:0]       enable_q;
  logic [31:0][12:0] orders_q;

  // DECODE
  logic        is_counter;
  logic        is_window;
  logic        is_orders;
  logic [2:0]  counter_index;
  logic [4:0]  index;
  logic [31:0] current;
  logic        known;
  logic        writable;
  logic        accepted;

  always_comb begin
    index = access_address[4:0];
    counter_index = 3'(access_address - ADDRESS_COUNT_REJECT);
    is_counter = access_address >= ADDRESS_COUNT_REJECT && access_address <= ADDRESS_COUNT_SATURATE;
    is_window = access_address[7:5] == 3'b001;
    is_orders = access_address[7:5] == 3'b010;
    known = 1'b1;
    writable = 1'b0;
    current = '0;
    if (access_address == ADDRESS_VERSION)
      current = VERSION;
    else if (access_address == ADDRESS_TIMEOUT) begin
      current = {23'b0, timeout_q};
      writable = access_data <= {23'b0, TIMEOUT_LIMIT};
    end
    else if (access_address == ADDRESS_STATUS)
      current = '0;
    else if (is_counter) begin
      current = {16'b0, counter_q[counter_index]};
      writable = 1'b1;
    end
    else if (is_window) begin
      current = {15'b0, enable_q[index], base_q[index]};
      writable = orders_q[index] == '0;
    end
    else if (is_orders)
      current = {19'b0, orders_q[index]};
    else
      known = 1'b0;
    accepted = known && (!access_write || writable);
  end

  always_comb begin
    if (!accepted) begin
      response_status = ST_CFG_REJECTED;
      response_data = '0;
    end
    else if (!access_write) begin
      response_status = ST_CFG_READ;
      response_data = current;
    end
    else begin
      response_status = ST_CFG_WRITE;
      if (access_address == ADDRESS_TIMEOUT)
        response_data = {23'b0, access_data[8:0]};
      else if (is_window)
        response_data = {15'b0, access_data[16:0]};
      else
        response_data = '0;
    end
  end

  // REGISTERS
  logic write_applied;

  assign write_applied = access_valid && access_write && accepted;

  always_ff @(posedge clk) begin
    if (reset)
      timeout_q <= TIMEOUT_RESET;
    else if (write_applied && access_address == ADDRESS_TIMEOUT)
      timeout_q <= access_data[8:0];
  end

  // PER-INSTRUMENT REGISTERS
  // The window and the order count of each instrument have their own clock
  // gates, open in reset, since the kit has no enable flop.
  logic [12:0] order_count;
  logic [12:0] order_count_next;
  logic        order_change;

  assign order_count = orders_q[order_instrument];
  assign order_count_next = order_added ? order_count + 13'd1 : order_count - 13'd1;
  assign order_change = order_added != order_removed;

  for (genvar i = 0; i < 32; i++) begin : g_instrument
    logic window_clk;
    logic orders_clk;

    sbr_clock_gate u_window_gate (
      .clk      (clk),
      .enable   (reset || (write_applied && is_window && index == 5'(i))),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
    );

    sbr_clock_gate u_orders_gate (
      .clk      (clk),
      .enable   (reset || (order_change && order_instrument == 5'(i))),
      .scan_en  (scan_en),
      .gated_clk(orders_clk)
    );

    always_ff @(posedge window_clk) begin
      if (reset) begin
        base_q[i] <= '0;
        enable_q[i] <= 1'b0;
      end
      else begin
        base_q[i] <= access_data[15:0];
        enable_q[i] <= access_data[16];
      end
    end

    always_ff @(posedge orders_clk) begin
      if (reset)
        orders_q[i] <= '0;
      else
        orders_q[i] <= order_count_next;
    end
  end

  // COUNTERS
  function automatic logic [15:0] bump(input logic [15:0] value, input logic [1:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [4:0][1:0] amount;

  assign amount[0] = {1'b0, count_reject};
  assign amount[1] = {1'b0, count_rollback};
  assign amount[2] = {1'b0, count_timeout};
  assign amount[3] = count_unjournaled;
  assign amount[4] = {1'b0, count_saturate};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (reset)
        counter_q[i] <= '0;
      else if (write_applied && is_counter && counter_index == 3'(i))
        counter_q[i] <= '0;
      else
        counter_q[i] <= bump(counter_q[i], amount[i]);
    end
  end

  assign window_base = base_q;
  assign window_enable = enable_q;
  assign timeout = timeout_q;

endmodule
