// Slice registers on the configuration bus, answered two cycles after the command
module slice_registers (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic [7:0]  credit,
  input  logic [8:0]  free_pages,
  input  logic        count_drop_full,
  input  logic        count_drop_limit,
  input  logic        count_abort,
  input  logic        count_overflow,
  input  logic        count_packet,

  output logic [7:0]  credit_max,
  output logic [8:0]  page_limit,
  output logic        credit_max_write,
  output logic [7:0]  credit_max_value
);

  localparam logic [7:0] CREDIT_MAX       = 8'h00;
  localparam logic [7:0] PAGE_LIMIT       = 8'h01;
  localparam logic [7:0] STATUS           = 8'h02;
  localparam logic [7:0] DROP_FULL        = 8'h03;
  localparam logic [7:0] DROP_LIMIT       = 8'h04;
  localparam logic [7:0] ABORTS           = 8'h05;
  localparam logic [7:0] CREDIT_OVERFLOWS = 8'h06;
  localparam logic [7:0] PACKETS          = 8'h07;

  // command register
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  // The credit maximum's write is decoded ahead of the register, because it selects the
  // clamp of the credit loop in the next cycle.
  logic command_credit_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_credit_max <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
      command_credit_max <= cfg_valid && cfg_write && cfg_address == CREDIT_MAX;
    end
    command_write <= cfg_write;
    command_address <= cfg_address;
    command_data <= cfg_wdata;
  end

  logic write_now;

  assign write_now = command_valid && command_write;
  assign credit_max_write = command_credit_max;
  assign credit_max_value = command_data[7:0];

  // limits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_max <= 8'd255;
      page_limit <= 9'd256;
    end else begin
      if (credit_max_write) begin
        credit_max <= command_data[7:0];
      end
      if (write_now && command_address == PAGE_LIMIT) begin
        page_limit <= command_data[8:0];
      end
    end
  end

  // counters
  logic [15:0] drop_full;
  logic [15:0] drop_limit;
  logic [15:0] aborts;
  logic [15:0] credit_overflows;
  logic [15:0] packets;

  function automatic logic [15:0] counter_next(input logic [15:0] value, input logic clear, input logic step);
    if (clear) begin
      counter_next = '0;
    end else if (step && value != 16'hffff) begin
      counter_next = value + 16'd1;
    end else begin
      counter_next = value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_full <= '0;
      drop_limit <= '0;
      aborts <= '0;
      credit_overflows <= '0;
      packets <= '0;
    end else begin
      drop_full <= counter_next(drop_full, write_now && command_address == DROP_FULL, count_drop_full);
      drop_limit <= counter_next(drop_limit, write_now && command_address == DROP_LIMIT, count_drop_limit);
      aborts <= counter_next(aborts, write_now && command_address == ABORTS, count_abort);
      credit_overflows <= counter_next(credit_overflows, write_now && command_address == CREDIT_OVERFLOWS, count_overflow);
      packets <= counter_next(packets, write_now && command_address == PACKETS, count_packet);
    end
  end

  // status
  logic        credit_overflow_term;
  logic [31:0] status;

  assign credit_overflow_term = count_overflow;
  assign status = {14'd0, free_pages, 1'b0, credit};

  // answer
  logic [31:0] read_value;

  always_comb begin
    case (command_address)
      CREDIT_MAX: read_value = {24'd0, credit_max};
      PAGE_LIMIT: read_value = {23'd0, page_limit};
      STATUS: read_value = status;
      DROP_FULL: read_value = {16'd0, drop_full};
      DROP_LIMIT: read_value = {16'd0, drop_limit};
      ABORTS: read_value = {16'd0, aborts};
      CREDIT_OVERFLOWS: read_value = {16'd0, credit_overflows};
      PACKETS: read_value = {16'd0, packets};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= command_valid;
      cfg_rdata <= command_write ? 32'd0 : read_value;
    end
  end

endmodule
