// Return queue and return credits of one cache bank.
module tps_bank_return
  import tps_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              issue,
  output logic              room,
  input  logic              result_valid,
  input  logic [BRET_W-1:0] result,
  output logic              ret_valid,
  output logic [BRET_W-1:0] ret_data,
  input  logic              ret_credit
);

  localparam int QUEUE_DEPTH = 2;
  localparam int CREDIT_W = $clog2(RECV_DEPTH + 1);
  localparam int RESERVE_W = $clog2(RECV_DEPTH + QUEUE_DEPTH + 1);

  // CREDITS
  // A data read is issued only while its return is sure of a place, in the receive buffer or here.
  // Reserving at issue lets the queue stay two entries deep while the receive buffer covers the round trip.
  // A credit arriving in this cycle already counts, which shortens the loop by one cycle.
  logic [CREDIT_W-1:0]  credits;
  logic [RESERVE_W-1:0] reserve;
  logic [1:0]           queue_count;
  logic                 send;

  assign room = reserve != '0 || ret_credit;
  assign send = credits != '0 && (queue_count != '0 || result_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(RECV_DEPTH);
      reserve <= RESERVE_W'(RECV_DEPTH + QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(ret_credit);
      reserve <= reserve - RESERVE_W'(issue) + RESERVE_W'(ret_credit);
    end
  end

  // QUEUE
  logic [BRET_W-1:0] entry [QUEUE_DEPTH];
  logic              write_pointer;
  logic              read_pointer;
  logic              push;
  logic              pop;

  assign pop = send && queue_count != '0;
  assign push = result_valid && !(send && queue_count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic              entry_clock;
    logic [BRET_W-1:0] entry_value;

    tps_clock_gate u_clock_gate (
      .clk    (clk),
      .enable (push && write_pointer == 1'(index)),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= result;
    end

    assign entry[index] = entry_value;
  end

  // OUTPUT REGISTER
  logic ret_clock;

  tps_clock_gate u_ret_clock_gate (
    .clk    (clk),
    .enable (send),
    .scan_en(scan_en),
    .gclk   (ret_clock)
  );

  always_ff @(posedge ret_clock) begin
    ret_data <= queue_count != '0 ? entry[read_pointer] : result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= send;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (!reset) begin
      if (push) begin
        assert (queue_count != 2'(QUEUE_DEPTH) || pop);
      end
      if (ret_credit) begin
        assert (credits != CREDIT_W'(RECV_DEPTH) || send);
      end
      if (issue) begin
        assert (room);
      end
    end
  end

endmodule
