// AHB-Lite slave holding the descriptors and the fabric side of the command handshake.
module tps_ahb_slave
  import tps_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    scan_en,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  output logic [DESCS*DESC_W-1:0] descriptors,
  output logic                    cmd_req,
  output logic                    cmd_inv,
  input  logic                    cmd_ack
);

  localparam int WORDS = DESCS * DESC_W / 32;
  localparam logic [9:0] COMMIT_WORD = 10'h020;      // byte address 0x080
  localparam logic [9:0] INVALIDATE_WORD = 10'h021;  // 0x084
  localparam logic [9:0] STATUS_WORD = 10'h022;      // 0x088
  localparam int GUARD_W = 3;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // After the request falls, a clk side that has just left reset can still raise
  // one late acknowledge. It reaches ack_sync within four hclk cycles, so the
  // command stays busy that long before a stale acknowledge could be mistaken
  // for the next command's.
  localparam logic [GUARD_W-1:0] GUARD_CYCLES = GUARD_W'(4);

  logic               phase_valid;
  logic               phase_write;
  logic               phase_word;
  logic [9:0]         phase_addr;
  logic               desc_hit;
  logic               commit_hit;
  logic               invalidate_hit;
  logic               status_hit;
  logic               write_phase;
  logic               write_done;
  logic               start;
  logic               ack_sync;
  logic               busy;
  logic [GUARD_W-1:0] guard;
  logic [31:0]        word [WORDS];

  // ADDRESS PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= hsel && ((htrans == NONSEQ) || (htrans == SEQ));
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_word <= (hsize == 3'b010) && (haddr[1:0] == 2'b00);
      phase_addr <= haddr[11:2];
    end
  end

  // DECODE
  assign desc_hit = (phase_addr[9:5] == '0);
  assign commit_hit = (phase_addr == COMMIT_WORD);
  assign invalidate_hit = (phase_addr == INVALIDATE_WORD);
  assign status_hit = (phase_addr == STATUS_WORD);
  assign write_phase = phase_valid && phase_write && phase_word;

  // DATA PHASE
  assign hreadyout = !(write_phase && busy && (desc_hit || commit_hit || invalidate_hit));
  assign hresp = 1'b0;
  assign write_done = write_phase && hreadyout;
  assign start = write_done && (commit_hit || invalidate_hit) && hwdata[0];

  assign hrdata = desc_hit ? word[phase_addr[4:0]] : {31'b0, status_hit && busy};

  // DESCRIPTOR REGISTERS
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    tps_clock_gate u_gate (
      .clk    (hclk),
      .enable (write_done && desc_hit && (phase_addr[4:0] == 5'(w))),
      .scan_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= hwdata;
    end

    assign word[w] = value;
    assign descriptors[w*32 +: 32] = value;
  end

  // COMMAND HANDSHAKE
  // The acknowledge synchronizer has no reset, so that a fabric reset cannot hide
  // an acknowledge that the clk side still holds.
  tps_sync2 u_ack_sync (
    .clk(hclk),
    .d  (cmd_ack),
    .q  (ack_sync)
  );

  assign busy = cmd_req || ack_sync || (guard != '0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cmd_req <= 1'b0;
      guard <= '0;
    end else begin
      if (start) begin
        cmd_req <= 1'b1;
      end else if (ack_sync) begin
        cmd_req <= 1'b0;
      end
      if (cmd_req && ack_sync) begin
        guard <= GUARD_CYCLES;
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      cmd_inv <= invalidate_hit;
    end
  end

endmodule
