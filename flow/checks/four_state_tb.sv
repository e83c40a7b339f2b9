// Control outputs of cpr_top from an unknown start, through both resets and a short run
`timescale 1ns/1ps

module four_state_tb;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONFIG = 12'h004;
    localparam logic [11:0] ADDR_COMMIT = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_THETA = 12'h010;
    localparam logic [11:0] ADDR_PILOT = 12'h400;
    localparam logic [31:0] CONFIG_ALL_ON = 32'h000F_20F1;

    // Clocks
    logic dsp_clk = 1'b0;
    logic fabric_clk = 1'b0;
    always #0.625 dsp_clk = ~dsp_clk;
    always #1.25 fabric_clk = ~fabric_clk;

    // Ports
    logic dsp_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic [3:0] eq_valid = '0;
    logic [3:0] eq_frame = '0;
    logic [63:0] eq_data [4] = '{default: '0};
    wire [3:0] dm_valid;
    wire [3:0] dm_frame;
    wire [63:0] dm_data [4];
    logic ahb_hsel = 1'b0;
    logic ahb_hwrite = 1'b0;
    logic [1:0] ahb_htrans = 2'b00;
    logic [2:0] ahb_hsize = 3'd2;
    logic [11:0] ahb_haddr = '0;
    logic [31:0] ahb_hwdata = '0;
    wire ahb_hready;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [21:0] scan_out;

    // A single slave, so the bus ready is its own
    assign ahb_hready = ahb_hreadyout;

    cpr_top dut (
        .dsp_clk        (dsp_clk),
        .dsp_rst_n      (dsp_rst_n),
        .fabric_clk     (fabric_clk),
        .fabric_rst_n   (fabric_rst_n),
        .eq_sc0_valid   (eq_valid[0]),
        .eq_sc0_frame   (eq_frame[0]),
        .eq_sc0_data    (eq_data[0]),
        .eq_sc1_valid   (eq_valid[1]),
        .eq_sc1_frame   (eq_frame[1]),
        .eq_sc1_data    (eq_data[1]),
        .eq_sc2_valid   (eq_valid[2]),
        .eq_sc2_frame   (eq_frame[2]),
        .eq_sc2_data    (eq_data[2]),
        .eq_sc3_valid   (eq_valid[3]),
        .eq_sc3_frame   (eq_frame[3]),
        .eq_sc3_data    (eq_data[3]),
        .dm_sc0_valid   (dm_valid[0]),
        .dm_sc0_frame   (dm_frame[0]),
        .dm_sc0_data    (dm_data[0]),
        .dm_sc1_valid   (dm_valid[1]),
        .dm_sc1_frame   (dm_frame[1]),
        .dm_sc1_data    (dm_data[1]),
        .dm_sc2_valid   (dm_valid[2]),
        .dm_sc2_frame   (dm_frame[2]),
        .dm_sc2_data    (dm_data[2]),
        .dm_sc3_valid   (dm_valid[3]),
        .dm_sc3_frame   (dm_frame[3]),
        .dm_sc3_data    (dm_data[3]),
        .ahb_hsel       (ahb_hsel),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hready     (ahb_hready),
        .ahb_htrans     (ahb_htrans),
        .ahb_hsize      (ahb_hsize),
        .ahb_haddr      (ahb_haddr),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .scan_en        (1'b0),
        .scan_in        (22'd0),
        .scan_out       (scan_out)
    );

    // Unknown control outputs once the resets have ended
    bit checking = 1'b0;
    int dsp_samples = 0;
    int fabric_samples = 0;
    int unknown_samples = 0;
    int unknown_reads = 0;
    int output_words = 0;

    always @(negedge dsp_clk)
        if (checking) begin
            dsp_samples++;
            output_words += $countones(dm_valid);
            if ($isunknown({dm_valid, dm_frame})) begin
                if (unknown_samples == 0)
                    $display("%t: dm valid %b, frame %b", $realtime, dm_valid, dm_frame);
                unknown_samples++;
            end
        end

    always @(negedge fabric_clk)
        if (checking) begin
            fabric_samples++;
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                if (unknown_samples == 0)
                    $display("%t: hreadyout %b, hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
                unknown_samples++;
            end
        end

    // One AHB-Lite word transfer. A phase ends at the rising edge after a falling edge that sees
    // ready high, and the read data is taken at that falling edge.
    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        int waits = 0;
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = address;
        do
            @(negedge fabric_clk);
        while (ahb_hreadyout !== 1'b1 && ++waits < 64);
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        waits = 0;
        do
            @(negedge fabric_clk);
        while (ahb_hreadyout !== 1'b1 && ++waits < 64);
        if (!write && $isunknown({ahb_hresp, ahb_hrdata})) begin
            $display("%t: read of %03h gives %h, response %b", $realtime, address, ahb_hrdata, ahb_hresp);
            unknown_reads++;
        end
    endtask

    // Streams: every subcarrier valid each cycle, a frame marker every 128 words
    bit streaming = 1'b0;
    int word_count = 0;

    always @(posedge dsp_clk) begin
        #0.1;
        eq_valid <= {4{streaming}};
        eq_frame <= {4{streaming && word_count % 128 == 0}};
        for (int subcarrier = 0; subcarrier < 4; subcarrier++)
            eq_data[subcarrier] <= {$urandom, $urandom};
        if (streaming)
            word_count++;
    end

    // Both resets together from the unknown start, for at least the 40 ns that the
    // specification asks, then the pilot sequence, a commit and a stretch of traffic. The pilot
    // memory is not reset, so software loads it before any subcarrier is enabled.
    int reset_cycles = 20;

    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        dsp_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
        fabric_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
        repeat (reset_cycles) @(posedge fabric_clk);
        #0.3;
        dsp_rst_n = 1'b1;
        fabric_rst_n = 1'b1;

        // A reset ends at the third edge after release, one more inside the setup window.
        repeat (5) @(posedge fabric_clk);
        checking = 1'b1;

        ahb_transfer(1'b0, ADDR_ID, '0);
        ahb_transfer(1'b0, ADDR_STATUS, '0);
        ahb_transfer(1'b0, ADDR_THETA, '0);
        for (int word = 0; word < 256; word++)
            ahb_transfer(1'b1, ADDR_PILOT + 12'(4 * word), $urandom);
        ahb_transfer(1'b1, ADDR_CONFIG, CONFIG_ALL_ON);
        ahb_transfer(1'b1, ADDR_COMMIT, 32'h1);
        streaming = 1'b1;
        repeat (600) @(posedge dsp_clk);
        ahb_transfer(1'b0, ADDR_STATUS, '0);
        ahb_transfer(1'b0, ADDR_THETA, '0);
        streaming = 1'b0;
        repeat (128) @(posedge dsp_clk);

        if (unknown_samples == 0 && unknown_reads == 0 && dsp_samples > 0 && fabric_samples > 0)
            $display("four_state: PASS: %0d dsp and %0d fabric cycles after reset, %0d output words, no unknown control output or read",
                     dsp_samples, fabric_samples, output_words);
        else
            $error("four_state: FAIL: %0d unknown control samples and %0d unknown reads in %0d dsp and %0d fabric cycles",
                   unknown_samples, unknown_reads, dsp_samples, fabric_samples);
        $finish;
    end

endmodule
