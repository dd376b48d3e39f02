// Logic that the stave enable adds to release 1.2, mapped to kit cells by
// eco/stave_enable/logic.tcl and wired in by eco/stave_enable/place.tcl
module eco_stave_enable_logic (
  input  wire [4:0]  candidate_baseline,
  input  wire [2:0]  candidate_step,
  input  wire        candidate_sel,
  input  wire [3:0]  candidate_weight,
  input  wire [63:0] table_threshold,
  input  wire [39:0] table_enable,
  output wire        candidate_accept,

  input  wire        cfg_req,
  input  wire        cfg_ack,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [19:0] cfg_wdata,
  input  wire        commit_req,
  input  wire        commit_ack_seen,
  input  wire        rst_n,
  input  wire        enable_loaded,
  input  wire [19:0] stave_enable,
  input  wire [19:0] rdata_before,
  output wire        enable_gate,
  output wire [19:0] enable_next,
  output wire [19:0] rdata_next
);

  // step accept at the scaler's candidate stage
  wire [3:0]  threshold;
  wire [19:0] enable;
  wire [31:0] baseline_used;

  assign threshold        = table_threshold[{candidate_sel, candidate_step} * 4 +: 4];
  assign enable           = table_enable[candidate_sel * 20 +: 20];
  assign baseline_used    = {13'd0, enable[18:0] & enable[19:1]};
  assign candidate_accept = (candidate_weight >= threshold) & baseline_used[candidate_baseline];

  // STAVE_ENABLE write, reload and read
  // A read of 0x20 found zero in release 1.2, so its data joins the old next
  // state of cfg_rdata by an OR. A read in the reload cycle sees the reload.
  wire access;
  wire selected;
  wire enable_reload;
  wire enable_write;
  wire enable_read;

  assign access        = cfg_req & ~cfg_ack;
  assign selected      = cfg_addr == 8'h20;
  assign enable_reload = rst_n & ~enable_loaded;
  assign enable_write  = access & cfg_write & ~(commit_req | commit_ack_seen) & selected;
  assign enable_read   = access & ~cfg_write & selected;
  assign enable_gate   = enable_write | enable_reload;
  assign enable_next   = cfg_wdata | {20{enable_reload}};
  assign rdata_next    = rdata_before | ({20{enable_read}} & (stave_enable | {20{enable_reload}}));

endmodule
