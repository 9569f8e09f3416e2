// Engine sequence control

module dpd_control (
  input  logic        clk,
  input  logic        rst_n,

  // requests and configuration
  input  logic        arm_request,
  input  logic        coefficient_reset_request,
  input  logic        cfg_continuous,
  input  logic [15:0] cfg_settle,

  // unit completions
  input  logic        fill_done,
  input  logic        process_done,
  input  logic        solve_done,
  input  logic        send_done,

  // unit starts
  output logic        fill_start,
  output logic        fill_buffer,
  output logic        fill_abort,
  output logic        process_start,
  output logic        process_buffer,
  output logic        solve_start,
  output logic        solve_active,
  output logic        send_start,
  output logic        send_reset_set,
  output logic        load_reset_set
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FILL,
    STATE_PROCESS,
    STATE_SOLVE,
    STATE_SEND,
    STATE_LOAD,
    STATE_RESET_SET
  } state_t;

  state_t      state;
  logic        arm_pending;
  logic        reset_pending;
  logic        reset_wanted;
  logic        fill_wanted;
  logic        fill_begins;
  logic        reset_taken;
  logic [15:0] settle_count;

  // Merge new requests with pending ones
  assign reset_wanted = reset_pending || coefficient_reset_request;
  assign fill_wanted = (arm_pending || arm_request || cfg_continuous) && settle_count == 16'd0;

  // Decide the state changes that consume a request
  assign fill_begins = state == STATE_IDLE && !reset_wanted && fill_wanted;

  always_comb begin
    case (state)
      STATE_IDLE: reset_taken = reset_wanted;
      STATE_FILL: reset_taken = reset_wanted && !fill_done;
      STATE_PROCESS: reset_taken = reset_wanted && process_done;
      STATE_SEND: reset_taken = reset_wanted && send_done;
      default: reset_taken = 1'b0;
    endcase
  end

  // Hold the requests until they are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
      reset_pending <= 1'b0;
    end else begin
      arm_pending <= (arm_pending || arm_request) && !fill_begins;
      reset_pending <= reset_wanted && !reset_taken;
    end
  end

  // Count the settle time from each accepted status beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 16'd0;
    end else if (send_done) begin
      settle_count <= cfg_settle;
    end else if (settle_count != 16'd0) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // Step the engine
  // After reset the store is loaded with the reset set and sent as update 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_LOAD;
      fill_start <= 1'b0;
      fill_buffer <= 1'b0;
      fill_abort <= 1'b0;
      process_start <= 1'b0;
      process_buffer <= 1'b0;
      solve_start <= 1'b0;
      solve_active <= 1'b0;
      send_start <= 1'b0;
      send_reset_set <= 1'b0;
      load_reset_set <= 1'b0;
    end else begin
      fill_start <= 1'b0;
      fill_abort <= 1'b0;
      process_start <= 1'b0;
      solve_start <= 1'b0;
      send_start <= 1'b0;
      load_reset_set <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (reset_taken) begin
            state <= STATE_LOAD;
          end else if (fill_begins) begin
            fill_start <= 1'b1;
            state <= STATE_FILL;
          end
        end

        STATE_FILL: begin
          if (fill_done) begin
            process_start <= 1'b1;
            process_buffer <= fill_buffer;
            fill_buffer <= !fill_buffer;
            state <= STATE_PROCESS;
          end else if (reset_taken) begin
            fill_abort <= 1'b1;
            state <= STATE_LOAD;
          end
        end

        STATE_PROCESS: begin
          if (reset_taken) begin
            state <= STATE_LOAD;
          end else if (process_done) begin
            solve_start <= 1'b1;
            solve_active <= 1'b1;
            state <= STATE_SOLVE;
          end
        end

        STATE_SOLVE: begin
          if (solve_done) begin
            solve_active <= 1'b0;
            send_start <= 1'b1;
            send_reset_set <= 1'b0;
            state <= STATE_SEND;
          end
        end

        STATE_SEND: begin
          if (reset_taken) begin
            state <= STATE_LOAD;
          end else if (send_done) begin
            state <= STATE_IDLE;
          end
        end

        STATE_LOAD: begin
          load_reset_set <= 1'b1;
          state <= STATE_RESET_SET;
        end

        STATE_RESET_SET: begin
          send_start <= 1'b1;
          send_reset_set <= 1'b1;
          state <= STATE_SEND;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Check the completion handshakes
  always_ff @(posedge clk) begin
    if (rst_n && process_done) begin
      assert (state == STATE_PROCESS);
    end
    if (rst_n && solve_done) begin
      assert (state == STATE_SOLVE);
    end
    if (rst_n && send_done) begin
      assert (state == STATE_SEND);
    end
  end

endmodule
