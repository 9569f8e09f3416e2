// Coefficient store and output stream

module dpd_coefficients
  import dpd_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                load_reset_set,
  input  logic                                                coefficient_write,
  input  logic                                                coefficient_band,
  input  logic [3:0]                                          coefficient_index,
  input  logic [COEFFICIENT_WIDTH-1:0]                        coefficient_new_i,
  input  logic [COEFFICIENT_WIDTH-1:0]                        coefficient_new_q,
  input  logic                                                send_start,
  input  logic                                                send_reset_set,
  input  logic [2*COLUMNS-1:0]                                pivot_flags,
  input  logic                                                saturated,
  input  logic [15:0]                                         drop_count,
  input  logic                                                m_axis_tready,
  output logic [BANDS-1:0][COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] coefficient_i,
  output logic [BANDS-1:0][COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] coefficient_q,
  output logic [63:0]                                         m_axis_tdata,
  output logic                                                m_axis_tvalid,
  output logic                                                m_axis_tlast,
  output logic                                                m_axis_tuser,
  output logic                                                drop_clear,
  output logic                                                send_done
);

  localparam int ENTRIES = BANDS * COLUMNS;
  localparam logic [COEFFICIENT_WIDTH-1:0] UNITY = COEFFICIENT_WIDTH'(32768);
  localparam logic [5:0] STATUS_BEAT = 6'd32;

  // output sequence
  logic       update_reset_set;
  logic [7:0] sequence_number;
  logic [5:0] beat;
  logic       accepted;
  logic       advance;
  logic       status_next;
  logic [4:0] next_beat;
  logic       status_first;

  // store, indexed by {band, index}
  logic [ENTRIES-1:0][COEFFICIENT_WIDTH-1:0] store_i;
  logic [ENTRIES-1:0][COEFFICIENT_WIDTH-1:0] store_q;

  // beat words
  logic [63:0] coefficient_word;
  logic [63:0] status_word;
  logic [63:0] beat_word;
  logic [63:0] beat_data;

  // update the store
  always_ff @(posedge clk) begin
    if (load_reset_set) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        store_i[entry] <= (entry % COLUMNS == 0) ? UNITY : '0;
        store_q[entry] <= '0;
      end
    end else if (coefficient_write) begin
      store_i[{coefficient_band, coefficient_index}] <= coefficient_new_i;
      store_q[{coefficient_band, coefficient_index}] <= coefficient_new_q;
    end
  end

  assign coefficient_i = store_i;
  assign coefficient_q = store_q;

  // step through the beats of an update
  assign accepted = m_axis_tvalid && m_axis_tready;
  assign advance = send_start || (accepted && beat != STATUS_BEAT);
  assign next_beat = send_start ? 5'd0 : 5'(beat + 6'd1);
  assign status_next = beat == STATUS_BEAT - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      beat <= '0;
      update_reset_set <= 1'b0;
    end else begin
      if (send_start)
        update_reset_set <= send_reset_set;
      if (advance) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= status_next;
        m_axis_tuser <= status_next;
        beat <= status_next ? STATUS_BEAT : 6'(next_beat);
      end else if (accepted) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
        m_axis_tuser <= 1'b0;
      end
    end
  end

  // form the next beat
  assign coefficient_word = {23'd0, next_beat, store_q[next_beat], store_i[next_beat]};
  assign status_word = {6'd0, saturated && !update_reset_set, update_reset_set, sequence_number,
                        16'd0, update_reset_set ? 32'd0 : pivot_flags};
  assign beat_word = status_next ? status_word : coefficient_word;

  // Pass the drop count straight through in the cycle in which the status
  // beat is first presented, and hold it from the next cycle on, so that the
  // count and its clear fall in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_first <= 1'b0;
    else
      status_first <= advance && status_next;
  end

  always_ff @(posedge clk) begin
    if (advance)
      beat_data <= beat_word;
    else if (status_first)
      beat_data[47:32] <= drop_count;
  end

  assign drop_clear = status_first;
  assign m_axis_tdata = {beat_data[63:48], status_first ? drop_count : beat_data[47:32], beat_data[31:0]};

  // count the updates
  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= '0;
    else if (accepted && beat == STATUS_BEAT)
      sequence_number <= sequence_number + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_done <= 1'b0;
    else
      send_done <= accepted && beat == STATUS_BEAT;
  end

endmodule
