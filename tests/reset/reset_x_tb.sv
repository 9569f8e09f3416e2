// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int MIN_RESET_EDGES = 4;

  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tuser;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  string scenario;
  string fault;
  int reset_edges;
  int cycles;
  int seed;
  int errors;
  int beats_in;
  int beats_out;
  int status_beats;
  int cycle;
  bit released;

  dpd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Report one fault, and stop after a few
  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("reset_x_tb: cycle %0d: %0s", cycle, text);
  endtask

  // Clock at 1 GHz
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Idle the input stream, leaving the data unknown while tvalid is 0
  task automatic idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'bx;
    s_axis_tdata = 'x;
  endtask

  // Offer one beat and wait until it is taken
  task automatic send_beat(logic user, logic [127:0] data);
    int waited;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tdata = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < 100);
    if (s_axis_tready === 1'b1)
      beats_in++;
    else
      fail("s_axis_tready stays low for 100 cycles");
    @(negedge clk);
    idle_input();
  endtask

  // Write one configuration register
  task automatic configure(logic [7:0] address, logic [31:0] value);
    send_beat(1'b1, {64'b0, value, 24'b0, address});
  endtask

  // Check the outputs in every cycle
  always @(posedge clk) begin
    cycle++;
    if (released) begin
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tuser))
        fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats_out++;
        if (m_axis_tuser === 1'b1)
          status_beats++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "idle";
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = MIN_RESET_EDGES + 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    beats_in = 0;
    beats_out = 0;
    status_beats = 0;
    cycle = 0;
    released = 1'b0;
    $display("reset_x_tb: scenario %0s, rst_n low for %0d rising edges, %0d cycles after release, fault %0s",
             scenario, reset_edges, cycles, fault);

    // Hold every input unknown in reset, apart from the clock and scan_en
    // scan_en stays low because it also enables every clock gate, and an
    // unknown there would make the registers behind the gates unknown, which
    // no functional use of the block can do.
    rst_n = fault == "reset_undriven" ? 1'bz : 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tuser = 1'bx;
    s_axis_tdata = 'x;
    m_axis_tready = 1'bx;

    // Check that neither stream takes a beat in reset
    repeat (reset_edges) begin
      @(posedge clk);
      #0.1;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("in reset, s_axis_tready is %b and m_axis_tvalid is %b", s_axis_tready, m_axis_tvalid));
    end

    // Release reset with the inputs idle
    @(negedge clk);
    if (fault != "reset_undriven")
      rst_n = 1'b1;
    idle_input();
    m_axis_tready = 1'b1;
    @(posedge clk);
    #0.1;
    released = 1'b1;
    $display("reset_x_tb: reset released");

    // Stream configuration and samples
    if (scenario == "stream") begin
      configure(8'h04, 32'd16);
      configure(8'h05, 32'h1);
      while (beats_in < 300 && errors == 0) begin
        m_axis_tready = $urandom_range(3) != 0;
        if ($urandom_range(3) == 0) begin
          @(negedge clk);
        end else begin
          send_beat(1'b0, {$urandom, $urandom, $urandom, $urandom});
          if (beats_in % 100 == 0)
            $display("reset_x_tb: cycle %0d, %0d input beats, %0d output beats", cycle, beats_in, beats_out);
        end
      end
      m_axis_tready = 1'b1;
    end

    // Run on idle and report
    while (cycle < cycles) begin
      @(negedge clk);
      if (cycle % 1000 == 0)
        $display("reset_x_tb: cycle %0d, %0d output beats, %0d status beats", cycle, beats_out, status_beats);
    end
    $display("reset_x_tb: %0d cycles, %0d input beats, %0d output beats, %0d status beats, %0d faults",
             cycle, beats_in, beats_out, status_beats, errors);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
