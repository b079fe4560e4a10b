module koeiachain_nhr
  import nhr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] ing_valid,
  output logic [PORTS-1:0] ing_ready,
  input  logic [PORTS*DESC_W-1:0] ing_desc,
  output logic [SLICES-1:0] res_valid,
  output logic [SLICES*RES_W-1:0] res_data,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = GROUP_W + HASH_W + TAG_W;
  localparam int WRITE_WORD_W = SEL_W + ADDR_W + WDATA_W;

  logic core_clk;
  logic core_rst_n;

  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][ENTRY_W-1:0] head_entry;
  logic [PORTS-1:0] pop;
  logic [PORTS-1:0] admit;

  logic write_accept;
  logic write_push;
  logic [WRITE_WORD_W-1:0] write_push_word;
  logic write_head_valid;
  logic [WRITE_WORD_W-1:0] write_head_word;
  logic write_room;
  logic write_slot;
  logic write_load;

  logic [PAIRS-1:0] primary_odd;
  logic [PAIRS-1:0][SLICES-1:0] primary_slot;
  logic [PAIRS-1:0][SLICES-1:0] secondary_rank;
  logic [SLICES-1:1] primary_count;
  logic [SLICES-1:0] slice_valid;

  logic [SLICES-1:0] dispatch_req_valid;
  logic [SLICES-1:0][REQ_W-1:0] dispatch_req_desc;
  logic [1:0] dispatch_wr_valid;
  logic [1:0][WRITE_WORD_W-1:0] dispatch_wr_word;
  logic [SLICES-1:0] act_next;

  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0][REQ_W-1:0] slice_req_desc;
  logic [SLICES-1:0] slice_wr_valid;
  logic [SLICES-1:0][SEL_W-1:0] slice_wr_sel;
  logic [SLICES-1:0][ADDR_W-1:0] slice_wr_addr;
  logic [SLICES-1:0][WDATA_W-1:0] slice_wr_data;
  logic [SLICES-1:0] slice_res_valid;
  logic [SLICES-1:0][RES_W-1:0] slice_res_data;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // clock and reset
  nhr_clock_mux u_clock_mux (
    .clk0(clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(core_clk)
  );

  nhr_sync u_reset_sync (
    .clk(core_clk),
    .d(rst_n),
    .q(core_rst_n)
  );

  // ingress queues
  assign admit = {{(PORTS-1){1'b1}}, write_room};

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    nhr_ingress_queue u_queue (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(ing_valid[p]),
      .in_kind(ing_desc[DESC_W*p+D_KIND_LO +: 2]),
      .in_entry(ing_desc[DESC_W*p+D_TAG_LO +: ENTRY_W]),
      .admit(admit[p]),
      .pop(pop[p]),
      .ready(ing_ready[p]),
      .head_valid(head_valid[p]),
      .head_entry(head_entry[p])
    );
  end

  // table writes on port 0
  assign write_accept = ing_valid[0] & ing_ready[0] & (ing_desc[D_KIND_HI:D_KIND_LO] == KIND_WRITE);

  nhr_write_assembler u_write_assembler (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .accept(write_accept),
    .in_table(ing_desc[W_TABLE_HI:W_TABLE_LO]),
    .in_row(ing_desc[W_ROW_HI:W_ROW_LO]),
    .in_part(ing_desc[W_PART_HI:W_PART_LO]),
    .in_data(ing_desc[W_DATA_HI:W_DATA_LO]),
    .push(write_push),
    .push_word(write_push_word)
  );

  nhr_write_buffer u_write_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(write_push),
    .push_word(write_push_word),
    .pop(write_load),
    .inflight_next(write_accept),
    .head_valid(write_head_valid),
    .head_word(write_head_word),
    .room(write_room)
  );

  // write slot
  nhr_frame_counter u_frame_counter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .write_slot(write_slot)
  );

  assign write_load = write_slot & write_head_valid;

  // allocator and dispatch
  nhr_allocator u_allocator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .grant_cycle(~write_slot),
    .request(head_valid),
    .pop(pop),
    .primary_odd(primary_odd),
    .primary_slot(primary_slot),
    .secondary_rank(secondary_rank),
    .primary_count(primary_count),
    .slice_valid(slice_valid)
  );

  nhr_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_entry(head_entry),
    .primary_odd(primary_odd),
    .primary_slot(primary_slot),
    .secondary_rank(secondary_rank),
    .primary_count(primary_count),
    .slice_valid(slice_valid),
    .write_load(write_load),
    .write_word_in(write_head_word),
    .req_valid(dispatch_req_valid),
    .req_desc(dispatch_req_desc),
    .wr_valid(dispatch_wr_valid),
    .wr_word(dispatch_wr_word),
    .act_next(act_next)
  );

  // transport registers beside the slices

  nhr_transport u_transport0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[0]),
    .in_req_desc(dispatch_req_desc[0]),
    .in_wr_valid(dispatch_wr_valid[0]),
    .in_wr_word(dispatch_wr_word[0]),
    .slice_rst_n(slice_rst_n[0]),
    .req_valid(slice_req_valid[0]),
    .req_desc(slice_req_desc[0]),
    .wr_valid(slice_wr_valid[0]),
    .wr_sel(slice_wr_sel[0]),
    .wr_addr(slice_wr_addr[0]),
    .wr_data(slice_wr_data[0])
  );

  nhr_transport u_transport1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[1]),
    .in_req_desc(dispatch_req_desc[1]),
    .in_wr_valid(dispatch_wr_valid[0]),
    .in_wr_word(dispatch_wr_word[0]),
    .slice_rst_n(slice_rst_n[1]),
    .req_valid(slice_req_valid[1]),
    .req_desc(slice_req_desc[1]),
    .wr_valid(slice_wr_valid[1]),
    .wr_sel(slice_wr_sel[1]),
    .wr_addr(slice_wr_addr[1]),
    .wr_data(slice_wr_data[1])
  );

  nhr_transport u_transport2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[2]),
    .in_req_desc(dispatch_req_desc[2]),
    .in_wr_valid(dispatch_wr_valid[0]),
    .in_wr_word(dispatch_wr_word[0]),
    .slice_rst_n(slice_rst_n[2]),
    .req_valid(slice_req_valid[2]),
    .req_desc(slice_req_desc[2]),
    .wr_valid(slice_wr_valid[2]),
    .wr_sel(slice_wr_sel[2]),
    .wr_addr(slice_wr_addr[2]),
    .wr_data(slice_wr_data[2])
  );

  nhr_transport u_transport3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[3]),
    .in_req_desc(dispatch_req_desc[3]),
    .in_wr_valid(dispatch_wr_valid[0]),
    .in_wr_word(dispatch_wr_word[0]),
    .slice_rst_n(slice_rst_n[3]),
    .req_valid(slice_req_valid[3]),
    .req_desc(slice_req_desc[3]),
    .wr_valid(slice_wr_valid[3]),
    .wr_sel(slice_wr_sel[3]),
    .wr_addr(slice_wr_addr[3]),
    .wr_data(slice_wr_data[3])
  );

  nhr_transport u_transport4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[4]),
    .in_req_desc(dispatch_req_desc[4]),
    .in_wr_valid(dispatch_wr_valid[1]),
    .in_wr_word(dispatch_wr_word[1]),
    .slice_rst_n(slice_rst_n[4]),
    .req_valid(slice_req_valid[4]),
    .req_desc(slice_req_desc[4]),
    .wr_valid(slice_wr_valid[4]),
    .wr_sel(slice_wr_sel[4]),
    .wr_addr(slice_wr_addr[4]),
    .wr_data(slice_wr_data[4])
  );

  nhr_transport u_transport5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[5]),
    .in_req_desc(dispatch_req_desc[5]),
    .in_wr_valid(dispatch_wr_valid[1]),
    .in_wr_word(dispatch_wr_word[1]),
    .slice_rst_n(slice_rst_n[5]),
    .req_valid(slice_req_valid[5]),
    .req_desc(slice_req_desc[5]),
    .wr_valid(slice_wr_valid[5]),
    .wr_sel(slice_wr_sel[5]),
    .wr_addr(slice_wr_addr[5]),
    .wr_data(slice_wr_data[5])
  );

  nhr_transport u_transport6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[6]),
    .in_req_desc(dispatch_req_desc[6]),
    .in_wr_valid(dispatch_wr_valid[1]),
    .in_wr_word(dispatch_wr_word[1]),
    .slice_rst_n(slice_rst_n[6]),
    .req_valid(slice_req_valid[6]),
    .req_desc(slice_req_desc[6]),
    .wr_valid(slice_wr_valid[6]),
    .wr_sel(slice_wr_sel[6]),
    .wr_addr(slice_wr_addr[6]),
    .wr_data(slice_wr_data[6])
  );

  nhr_transport u_transport7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_req_valid(dispatch_req_valid[7]),
    .in_req_desc(dispatch_req_desc[7]),
    .in_wr_valid(dispatch_wr_valid[1]),
    .in_wr_word(dispatch_wr_word[1]),
    .slice_rst_n(slice_rst_n[7]),
    .req_valid(slice_req_valid[7]),
    .req_desc(slice_req_desc[7]),
    .wr_valid(slice_wr_valid[7]),
    .wr_sel(slice_wr_sel[7]),
    .wr_addr(slice_wr_addr[7]),
    .wr_data(slice_wr_data[7])
  );

  // slices

  nhr_slice u_slice0 (
    .clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .act_next(act_next[0]),
    .req_valid(slice_req_valid[0]),
    .req_desc(slice_req_desc[0]),
    .wr_valid(slice_wr_valid[0]),
    .wr_sel(slice_wr_sel[0]),
    .wr_addr(slice_wr_addr[0]),
    .wr_data(slice_wr_data[0]),
    .res_valid(slice_res_valid[0]),
    .res_data(slice_res_data[0]),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  nhr_slice u_slice1 (
    .clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .act_next(act_next[1]),
    .req_valid(slice_req_valid[1]),
    .req_desc(slice_req_desc[1]),
    .wr_valid(slice_wr_valid[1]),
    .wr_sel(slice_wr_sel[1]),
    .wr_addr(slice_wr_addr[1]),
    .wr_data(slice_wr_data[1]),
    .res_valid(slice_res_valid[1]),
    .res_data(slice_res_data[1]),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  nhr_slice u_slice2 (
    .clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .act_next(act_next[2]),
    .req_valid(slice_req_valid[2]),
    .req_desc(slice_req_desc[2]),
    .wr_valid(slice_wr_valid[2]),
    .wr_sel(slice_wr_sel[2]),
    .wr_addr(slice_wr_addr[2]),
    .wr_data(slice_wr_data[2]),
    .res_valid(slice_res_valid[2]),
    .res_data(slice_res_data[2]),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  nhr_slice u_slice3 (
    .clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .act_next(act_next[3]),
    .req_valid(slice_req_valid[3]),
    .req_desc(slice_req_desc[3]),
    .wr_valid(slice_wr_valid[3]),
    .wr_sel(slice_wr_sel[3]),
    .wr_addr(slice_wr_addr[3]),
    .wr_data(slice_wr_data[3]),
    .res_valid(slice_res_valid[3]),
    .res_data(slice_res_data[3]),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  nhr_slice u_slice4 (
    .clk(core_clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .act_next(act_next[4]),
    .req_valid(slice_req_valid[4]),
    .req_desc(slice_req_desc[4]),
    .wr_valid(slice_wr_valid[4]),
    .wr_sel(slice_wr_sel[4]),
    .wr_addr(slice_wr_addr[4]),
    .wr_data(slice_wr_data[4]),
    .res_valid(slice_res_valid[4]),
    .res_data(slice_res_data[4]),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4])
  );

  nhr_slice u_slice5 (
    .clk(core_clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .act_next(act_next[5]),
    .req_valid(slice_req_valid[5]),
    .req_desc(slice_req_desc[5]),
    .wr_valid(slice_wr_valid[5]),
    .wr_sel(slice_wr_sel[5]),
    .wr_addr(slice_wr_addr[5]),
    .wr_data(slice_wr_data[5]),
    .res_valid(slice_res_valid[5]),
    .res_data(slice_res_data[5]),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5])
  );

  nhr_slice u_slice6 (
    .clk(core_clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .act_next(act_next[6]),
    .req_valid(slice_req_valid[6]),
    .req_desc(slice_req_desc[6]),
    .wr_valid(slice_wr_valid[6]),
    .wr_sel(slice_wr_sel[6]),
    .wr_addr(slice_wr_addr[6]),
    .wr_data(slice_wr_data[6]),
    .res_valid(slice_res_valid[6]),
    .res_data(slice_res_data[6]),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6])
  );

  nhr_slice u_slice7 (
    .clk(core_clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .act_next(act_next[7]),
    .req_valid(slice_req_valid[7]),
    .req_desc(slice_req_desc[7]),
    .wr_valid(slice_wr_valid[7]),
    .wr_sel(slice_wr_sel[7]),
    .wr_addr(slice_wr_addr[7]),
    .wr_data(slice_wr_data[7]),
    .res_valid(slice_res_valid[7]),
    .res_data(slice_res_data[7]),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7])
  );

  // result port registers on the east strip

  nhr_result_port u_result_port0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[0]),
    .in_data(slice_res_data[0]),
    .out_valid(res_valid[0]),
    .out_data(res_data[RES_W*0 +: RES_W])
  );

  nhr_result_port u_result_port1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[1]),
    .in_data(slice_res_data[1]),
    .out_valid(res_valid[1]),
    .out_data(res_data[RES_W*1 +: RES_W])
  );

  nhr_result_port u_result_port2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[2]),
    .in_data(slice_res_data[2]),
    .out_valid(res_valid[2]),
    .out_data(res_data[RES_W*2 +: RES_W])
  );

  nhr_result_port u_result_port3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[3]),
    .in_data(slice_res_data[3]),
    .out_valid(res_valid[3]),
    .out_data(res_data[RES_W*3 +: RES_W])
  );

  nhr_result_port u_result_port4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[4]),
    .in_data(slice_res_data[4]),
    .out_valid(res_valid[4]),
    .out_data(res_data[RES_W*4 +: RES_W])
  );

  nhr_result_port u_result_port5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[5]),
    .in_data(slice_res_data[5]),
    .out_valid(res_valid[5]),
    .out_data(res_data[RES_W*5 +: RES_W])
  );

  nhr_result_port u_result_port6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[6]),
    .in_data(slice_res_data[6]),
    .out_valid(res_valid[6]),
    .out_data(res_data[RES_W*6 +: RES_W])
  );

  nhr_result_port u_result_port7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_res_valid[7]),
    .in_data(slice_res_data[7]),
    .out_valid(res_valid[7]),
    .out_data(res_data[RES_W*7 +: RES_W])
  );

  // scan stages of the slices' chains, by their pins on the north and south edges
  for (genvar s = 0; s < SLICES; s++) begin : gen_scan_pipe
    nhr_scan_pipe u_scan_pipe (
      .clk(core_clk),
      .chain_in(scan_in[TOP_CHAINS+SLICE_CHAINS*s +: SLICE_CHAINS]),
      .to_slice(slice_scan_in[s]),
      .from_slice(slice_scan_out[s]),
      .chain_out(scan_out[TOP_CHAINS+SLICE_CHAINS*s +: SLICE_CHAINS])
    );
  end

  // the top's chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
