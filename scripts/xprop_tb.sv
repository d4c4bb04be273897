`timescale 1ns/1ps

module pda_xprop_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS = 100.0;
  localparam int FRAMES = 2;
  localparam int BEATS_PER_ROW = 16;
  localparam int ROWS = 32;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  pda dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  always #(CLK_PERIOD / 2.0) clk = !clk;
  initial begin
    #(1.13);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // control outputs, watched at every change and every clock edge once the resets have acted
  bit watching = 0;
  int unknown = 0;
  wire [4:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};
  localparam string NAMES[5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"};

  task automatic look(string when);
    if (!watching)
      return;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if ($isunknown(controls[4 - bit_index])) begin
        if (unknown < 10)
          $display("%0.3f ns: %s is %b (%s)", $realtime, NAMES[bit_index], controls[4 - bit_index], when);
        unknown++;
      end
  endtask

  always @(controls) look("change");
  always @(posedge clk) look("clk edge");
  always @(posedge pclk) look("pclk edge");

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (waited >= 64)
      $display("%0.3f ns: APB transfer at 0x%03h got no apb_pready", $realtime, address);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic push_frame();
    for (int row = 0; row < ROWS; row++)
      for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
        @(posedge clk);
        s_axis_tvalid <= 1;
        s_axis_tuser <= row == 0 && beat == 0;
        s_axis_tlast <= beat == BEATS_PER_ROW - 1;
        for (int slot = 0; slot < 4; slot++)
          s_axis_tdata[16 * slot +: 16] <= 16'($urandom_range(4095));
      end
    @(posedge clk);
    s_axis_tvalid <= 0;
    s_axis_tuser <= 0;
    s_axis_tlast <= 0;
  endtask

  // a result sink that is ready about two cycles in three
  always @(posedge clk)
    m_axis_tready <= $urandom_range(2) != 0;

  int records = 0;
  bit summary = 0;

  initial begin
    #(50.0);
    rst_n = 0;
    presetn = 0;
    #(2 * PCLK_PERIOD);
    watching = 1;
    #(RESET_NS - 2 * PCLK_PERIOD);
    rst_n = 1;
    presetn = 1;
    repeat (8) @(posedge pclk);

    // registers, then a run of two frames with the result stream throttled
    apb(0, 12'h000, 0);
    apb(1, 12'h008, 1);
    apb(1, 12'h00C, 100);
    apb(1, 12'h010, 100);
    apb(1, 12'h014, 1000);
    apb(1, 12'h004, 1);
    for (int frame = 0; frame < FRAMES; frame++)
      push_frame();
    for (int cycle = 0; cycle < 3000 && !summary; cycle++) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        records++;
        summary = m_axis_tlast === 1'b1;
      end
    end
    apb(0, 12'h018, 0);
    apb(0, 12'h404, 0);
    repeat (20) @(posedge clk);

    $display("%0d records, summary %s, %0.1f us watched", records, summary ? "seen" : "not seen",
             ($realtime - 50.0 - 2 * PCLK_PERIOD) / 1000.0);
    if (unknown == 0)
      $display("XPROP CHECK PASSED: no control output unknown after reset");
    else
      $display("XPROP CHECK FAILED: %0d unknown samples of control outputs after reset", unknown);
    $finish;
  end

endmodule
