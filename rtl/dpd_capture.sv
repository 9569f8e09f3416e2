// Input stream capture

module dpd_capture
  import dpd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // input stream
  input  logic [127:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  output logic                s_axis_tready,

  // engine control
  input  logic                fill_start,
  input  logic                fill_buffer,
  input  logic                fill_abort,
  input  logic                drop_clear,
  output logic                arm_request,
  output logic                coefficient_reset_request,
  output logic                fill_done,
  output logic [15:0]         drop_count,

  // configuration registers
  output logic [16:0]         cfg_beta,
  output logic [3:0]          cfg_step,
  output logic [19:0]         cfg_floor,
  output logic [15:0]         cfg_settle,
  output logic                cfg_continuous,

  // capture buffer write side
  output logic [1:0]          buffer_write,
  output logic [7:0]          buffer_write_address,
  output logic [127:0]        buffer_write_data
);

  localparam logic [7:0] ADDRESS_SCALE = 8'h01;
  localparam logic [7:0] ADDRESS_STEP = 8'h02;
  localparam logic [7:0] ADDRESS_FLOOR = 8'h03;
  localparam logic [7:0] ADDRESS_SETTLE = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h05;
  localparam logic [16:0] BETA_LIMIT = 17'd65536;
  localparam logic [7:0] LAST_ADDRESS = 8'(BLOCK_SAMPLES - 1);

  logic         sample_valid;
  logic         config_valid;
  logic [127:0] beat_data;
  logic         fill_start_delayed;
  logic         fill_buffer_delayed;
  logic         fill_abort_delayed;
  logic         filling;
  logic         filling_buffer;
  logic [7:0]   fill_address;
  logic         sample_write;
  logic         sample_drop;
  logic         write_last;
  logic [15:0]  drop_total;
  logic [7:0]   config_address;
  logic [19:0]  config_value;

  // Hold ready low for one cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      sample_valid <= s_axis_tvalid && s_axis_tready && !s_axis_tuser;
      config_valid <= s_axis_tvalid && s_axis_tready && s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  // Delay the fill requests to the beat stage
  // A fill takes the beats offered from the cycle after fill_start, which
  // reach this stage one cycle later than the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start_delayed <= 1'b0;
      fill_abort_delayed <= 1'b0;
    end else begin
      fill_start_delayed <= fill_start;
      fill_abort_delayed <= fill_abort;
    end
  end

  always_ff @(posedge clk) begin
    fill_buffer_delayed <= fill_buffer;
  end

  // Fill state
  assign sample_write = sample_valid && filling;
  assign sample_drop = sample_valid && !filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      filling_buffer <= 1'b0;
      fill_address <= 8'd0;
    end else if (fill_start_delayed) begin
      filling <= 1'b1;
      filling_buffer <= fill_buffer_delayed;
      fill_address <= 8'd0;
    end else if (fill_abort_delayed) begin
      filling <= 1'b0;
    end else if (sample_write) begin
      filling <= fill_address != LAST_ADDRESS;
      fill_address <= fill_address + 8'd1;
    end
  end

  // Write the sample to the buffer being filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'b00;
      write_last <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      buffer_write[0] <= sample_write && !filling_buffer;
      buffer_write[1] <= sample_write && filling_buffer;
      write_last <= sample_write && fill_address == LAST_ADDRESS;
      fill_done <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    buffer_write_address <= fill_address;
    buffer_write_data <= beat_data;
  end

  // Count dropped samples
  // The live count includes the drop at this stage, so the status beat
  // presented in this cycle counts every beat offered before it.
  always_comb begin
    if (sample_drop && drop_total != 16'hffff) begin
      drop_count = drop_total + 16'd1;
    end else begin
      drop_count = drop_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_total <= 16'd0;
    end else if (drop_clear) begin
      drop_total <= 16'd0;
    end else begin
      drop_total <= drop_count;
    end
  end

  // Decode the configuration beat
  assign config_address = beat_data[7:0];
  assign config_value = beat_data[51:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_beta <= 17'd65208;
      cfg_step <= 4'd1;
      cfg_floor <= 20'd256;
      cfg_settle <= 16'd256;
      cfg_continuous <= 1'b0;
    end else if (config_valid) begin
      case (config_address)
        ADDRESS_SCALE: begin
          if (config_value[16:0] > BETA_LIMIT) begin
            cfg_beta <= BETA_LIMIT;
          end else begin
            cfg_beta <= config_value[16:0];
          end
        end
        ADDRESS_STEP: cfg_step <= config_value[3:0];
        ADDRESS_FLOOR: cfg_floor <= config_value;
        ADDRESS_SETTLE: cfg_settle <= config_value[15:0];
        ADDRESS_CONTROL: cfg_continuous <= config_value[1];
        default: ;
      endcase
    end
  end

  // Raise the control requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_request <= 1'b0;
      coefficient_reset_request <= 1'b0;
    end else begin
      arm_request <= config_valid && config_address == ADDRESS_CONTROL && config_value[0];
      coefficient_reset_request <= config_valid && config_address == ADDRESS_CONTROL && config_value[2];
    end
  end

endmodule
