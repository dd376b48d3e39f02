// Record queue of 26 range samples in two single-port macros, sample slot j
// in macro j mod 2 from address (j div 2) * 19. Each cycle we give every
// macro one access: the seed read first, then the buffered record write, and
// the readout to the angle port in whatever cycle is left. The readout holds
// one record at a time between the macro and the port registers.
module aoa_angle_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_start,
  output logic        store_room,

  input  logic        seed_read,
  output logic [15:0] seed_sine,

  input  logic        write_valid,
  input  logic [4:0]  write_baseline,
  input  logic [31:0] write_record,

  output logic        angle_valid,
  input  logic        angle_ready,
  output logic [15:0] angle_sin,
  output logic [7:0]  angle_weight,
  output logic [7:0]  angle_residual,
  output logic [4:0]  angle_baseline,
  output logic        angle_last
);

  localparam logic [8:0] CAPACITY = 9'd494;

  // sample slot pointers
  // Every pointer keeps its slot and the row base (slot div 2) * 19 of that
  // slot, so that an address is one add of the baseline.
  logic [4:0] write_slot;
  logic [7:0] write_base;
  logic [4:0] read_slot;
  logic [7:0] read_base;
  logic [4:0] read_baseline;
  logic [4:0] seed_slot;
  logic [7:0] seed_base;

  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    return (slot == 5'd25) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [7:0] next_base(input logic [4:0] slot, input logic [7:0] base);
    if (slot == 5'd25) begin
      return 8'd0;
    end
    return slot[0] ? base + 8'd19 : base;
  endfunction

  // write buffer
  logic        write_pending;
  logic        write_macro;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        gclk_write;

  aoa_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    write_macro   <= write_slot[0];
    write_address <= write_base + 8'(write_baseline);
    write_data    <= write_record;
  end

  // arbitration, seed first
  logic       seed_macro;
  logic [1:0] seed_grant;
  logic [1:0] write_grant;
  logic [1:0] readout_grant;
  logic       readout_busy;
  logic [8:0] stored;
  logic       readout_want;
  logic [7:0] read_address;

  assign seed_macro   = seed_slot[0];
  assign readout_want = ~readout_busy & (stored != 9'd0);
  assign read_address = read_base + 8'(read_baseline);

  for (genvar m = 0; m < 2; m++) begin : g_grant
    assign seed_grant[m]    = seed_read & (seed_macro == 1'(m));
    assign write_grant[m]   = write_pending & (write_macro == 1'(m)) & ~seed_grant[m];
    assign readout_grant[m] = readout_want & (read_slot[0] == 1'(m)) & ~seed_grant[m]
                              & ~(write_pending & (write_macro == 1'(m)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_slot    <= 5'd0;
      write_base    <= 8'd0;
    end else begin
      if (write_valid) begin
        write_pending <= 1'b1;
      end else if (write_grant != 2'b00) begin
        write_pending <= 1'b0;
      end
      if (write_valid && write_baseline == 5'd18) begin
        write_slot <= next_slot(write_slot);
        write_base <= next_base(write_slot, write_base);
      end
    end
  end

  // macro command registers
  logic [1:0] command_enable;
  logic [1:0] command_write;
  logic [7:0] command_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 2'b00;
      command_write  <= 2'b00;
    end else begin
      command_enable <= seed_grant | write_grant | readout_grant;
      command_write  <= write_grant;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_command
    always_ff @(posedge clk) begin
      if (seed_grant[m]) begin
        command_address[m] <= seed_base;
      end else if (write_grant[m]) begin
        command_address[m] <= write_address;
      end else begin
        command_address[m] <= read_address;
      end
    end
  end

  // macros and pin registers
  logic [31:0] read_data [2];
  // Packed: each word has its own gated clock (see est_loop in aoa_fit_loop).
  logic [1:0][31:0] pin_data;
  logic [1:0]  read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 2'b00;
    end else begin
      read_done <= command_enable & ~command_write;
    end
  end

  aoa_sram_1p u_state0 (
    .clk    (clk),
    .enable (command_enable[0]),
    .write  (command_write[0]),
    .addr   (command_address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0])
  );

  aoa_sram_1p u_state1 (
    .clk    (clk),
    .enable (command_enable[1]),
    .write  (command_write[1]),
    .addr   (command_address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1])
  );

  for (genvar m = 0; m < 2; m++) begin : g_pin
    logic gclk_pin;

    aoa_clock_gate u_cg_pin (
      .clk         (clk),
      .enable      (read_done[m]),
      .test_enable (scan_en),
      .gclk        (gclk_pin)
    );

    always_ff @(posedge gclk_pin) begin
      pin_data[m] <= read_data[m];
    end
  end

  // seed and readout in flight
  // Both land in the pin register of their macro two cycles after the grant
  // and are taken from there one cycle later, before a following read of
  // that macro can overwrite it.
  logic [2:0] seed_stage;
  logic       seed_from;
  logic [2:0] readout_stage;
  logic       readout_from;
  logic [4:0] readout_baseline;
  logic       readout_issue;

  assign readout_issue = readout_grant != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_stage    <= 3'b000;
      readout_stage <= 3'b000;
    end else begin
      seed_stage    <= {seed_stage[1:0], seed_read};
      readout_stage <= {readout_stage[1:0], readout_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (seed_read) begin
      seed_from <= seed_macro;
    end
    if (readout_issue) begin
      readout_from     <= read_slot[0];
      readout_baseline <= read_baseline;
    end
  end

  // seed register
  logic gclk_seed;

  aoa_clock_gate u_cg_seed (
    .clk         (clk),
    .enable      (seed_stage[2]),
    .test_enable (scan_en),
    .gclk        (gclk_seed)
  );

  always_ff @(posedge gclk_seed) begin
    seed_sine <= pin_data[seed_from][31:16];
  end

  // readout order and counts
  logic       transfer;
  logic [8:0] occupancy;
  logic [8:0] occupancy_next;

  assign transfer       = angle_valid & angle_ready;
  assign occupancy_next = occupancy + 9'(issue_start) - 9'(readout_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot     <= 5'd0;
      read_base     <= 8'd0;
      read_baseline <= 5'd0;
      seed_slot     <= 5'd25;
      seed_base     <= 8'd228;
      stored        <= 9'd0;
      occupancy     <= 9'd0;
      store_room    <= 1'b1;
      readout_busy  <= 1'b0;
    end else begin
      if (readout_issue) begin
        if (read_baseline == 5'd18) begin
          read_baseline <= 5'd0;
          read_slot     <= next_slot(read_slot);
          read_base     <= next_base(read_slot, read_base);
        end else begin
          read_baseline <= read_baseline + 5'd1;
        end
      end
      if (seed_read) begin
        seed_slot <= next_slot(seed_slot);
        seed_base <= next_base(seed_slot, seed_base);
      end
      stored     <= stored + 9'(write_grant != 2'b00) - 9'(readout_issue);
      occupancy  <= occupancy_next;
      store_room <= occupancy_next < CAPACITY;
      if (readout_issue) begin
        readout_busy <= 1'b1;
      end else if (transfer) begin
        readout_busy <= 1'b0;
      end
    end
  end

  // angle port
  logic gclk_port;

  aoa_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (readout_stage[2]),
    .test_enable (scan_en),
    .gclk        (gclk_port)
  );

  always_ff @(posedge gclk_port) begin
    {angle_sin, angle_weight, angle_residual} <= pin_data[readout_from];
    angle_baseline <= readout_baseline;
  end

  // angle_last is a control output, so it must be defined from reset on
  // although it only counts while angle_valid is high.
  always_ff @(posedge gclk_port or negedge rst_n) begin
    if (!rst_n) begin
      angle_last <= 1'b0;
    end else begin
      angle_last <= (readout_baseline == 5'd18);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
    end else if (readout_stage[2]) begin
      angle_valid <= 1'b1;
    end else if (transfer) begin
      angle_valid <= 1'b0;
    end
  end

  // The divider writes at most once per 8 cycles, so a new record never
  // finds the buffer or the shared write data register still in use.
  always_ff @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (!write_pending);
    end
  end

endmodule
