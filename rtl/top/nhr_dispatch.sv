module nhr_dispatch
  import nhr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PORTS-1:0][GROUP_W+HASH_W+TAG_W-1:0] head_entry,
  input  logic [PAIRS-1:0] primary_odd,
  input  logic [PAIRS-1:0][SLICES-1:0] primary_slot,
  input  logic [PAIRS-1:0][SLICES-1:0] secondary_rank,
  input  logic [SLICES-1:1] primary_count,
  input  logic [SLICES-1:0] slice_valid,
  input  logic write_load,
  input  logic [SEL_W+ADDR_W+WDATA_W-1:0] write_word_in,
  output logic [SLICES-1:0] req_valid,
  output logic [SLICES-1:0][REQ_W-1:0] req_desc,
  output logic [1:0] wr_valid,
  output logic [1:0][SEL_W+ADDR_W+WDATA_W-1:0] wr_word,
  output logic [SLICES-1:0] act_next
);

  logic [PAIRS-1:0][REQ_W-1:0] primary_desc;
  logic [PAIRS-1:0][REQ_W-1:0] secondary_desc;
  logic [SLICES-2:0][REQ_W-1:0] secondary_by_rank;
  logic [SLICES-1:0][REQ_W-1:0] req_next;
  logic [SLICES-1:0] req_clk;
  logic wr_clk;

  // primary and secondary of each pair, with the port number
  for (genvar i = 0; i < PAIRS; i++) begin : gen_pair
    assign primary_desc[i] = primary_odd[i] ? {head_entry[2*i+1], 3'(i), 1'b1} : {head_entry[2*i], 3'(i), 1'b0};
    assign secondary_desc[i] = primary_odd[i] ? {head_entry[2*i], 3'(i), 1'b0} : {head_entry[2*i+1], 3'(i), 1'b1};
  end

  // secondaries packed by rank, without rank 7, which never finds a slice because a primary precedes it
  always_comb begin
    for (int j = 0; j < SLICES - 1; j++) begin
      secondary_by_rank[j] = '0;
      for (int i = 0; i < PAIRS; i++) begin
        secondary_by_rank[j] = secondary_by_rank[j] | ({REQ_W{secondary_rank[i][j]}} & secondary_desc[i]);
      end
    end
  end

  // crossbar: primaries by slice number, secondaries shifted past the primaries
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      req_next[s] = '0;
      for (int i = 0; i < PAIRS; i++) begin
        req_next[s] = req_next[s] | ({REQ_W{primary_slot[i][s]}} & primary_desc[i]);
      end
      for (int n = 1; n <= s; n++) begin
        req_next[s] = req_next[s] | ({REQ_W{primary_count[n]}} & secondary_by_rank[s-n]);
      end
    end
  end

  // valid bits
  // the write register is kept once for each slice column, so no register drives all eight transports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      wr_valid <= '0;
    end else begin
      req_valid <= slice_valid;
      wr_valid <= {2{write_load}};
    end
  end

  assign act_next = req_valid | {{(SLICES/2){wr_valid[1]}}, {(SLICES/2){wr_valid[0]}}};

  // request registers
  for (genvar s = 0; s < SLICES; s++) begin : gen_request
    nhr_clock_gate u_gate (
      .clk(clk),
      .enable(slice_valid[s]),
      .test_enable(scan_en),
      .gated_clk(req_clk[s])
    );

    logic [REQ_W-1:0] stored;

    always_ff @(posedge req_clk[s]) begin
      stored <= req_next[s];
    end

    assign req_desc[s] = stored;
  end

  // write register
  nhr_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_word <= {2{write_word_in}};
  end

endmodule
