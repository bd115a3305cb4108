// Unit testbench for sample input, correlator bank and peak search against model vectors.
module frontend_tb;

    parameter N_BINS = 8;
    parameter MAX_SAMPLES = 8192;
    parameter MAX_OUTPUTS = 4096;
    localparam START = 20;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.165 clk = ~clk;

    // STIMULUS
    logic [43:0]  stimulus [0:MAX_SAMPLES-1];
    logic [57:0]  sample_expect [0:MAX_SAMPLES-1];
    logic [255:0] corr_expect [0:MAX_OUTPUTS-1];
    logic [43:0]  peak_expect [0:63];
    logic [31:0]  counts [0:2];

    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        smp_valid = 1'b0;
    logic [3:0]  tap_select = '0;
    logic        search_sample = 1'b0;
    logic        search_first = 1'b0;
    logic [11:0] search_index = '0;
    logic        enable_sample = 1'b0;
    logic        enable_bank = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  cfg_peak_threshold;

    // DEVICES UNDER TEST
    wire        sample_valid;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire [7:0]  sample_round_i;
    wire [7:0]  sample_round_q;
    wire        sign_i;
    wire        sign_q;
    wire [11:0] delayed_i;
    wire [11:0] delayed_q;
    wire [7:0]  tap_round_i;
    wire [7:0]  tap_round_q;

    wire                  corr_valid;
    wire                  corr_first;
    wire [11:0]           corr_index;
    wire [9*N_BINS-1:0]   corr_re_flat;
    wire [9*N_BINS-1:0]   corr_im_flat;

    wire        peak_found;
    wire [3:0]  peak_bin;
    wire [11:0] peak_index;

    sample_input u_sample_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .unit_enable    (enable_sample),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (tap_select),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .sample_round_i (sample_round_i),
        .sample_round_q (sample_round_q),
        .sign_i         (sign_i),
        .sign_q         (sign_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q),
        .tap_round_i    (tap_round_i),
        .tap_round_q    (tap_round_q)
    );

    correlator_bank #(.N_BINS (N_BINS)) u_correlator_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .unit_enable   (enable_bank),
        .sample_valid  (sample_valid),
        .search_sample (search_sample),
        .search_first  (search_first),
        .search_index  (search_index),
        .sign_i        (sign_i),
        .sign_q        (sign_q),
        .corr_valid    (corr_valid),
        .corr_first    (corr_first),
        .corr_index    (corr_index),
        .corr_re_flat  (corr_re_flat),
        .corr_im_flat  (corr_im_flat)
    );

    peak_search #(.N_BINS (N_BINS)) u_peak_search (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .unit_enable        (enable_bank),
        .corr_valid         (corr_valid),
        .corr_first         (corr_first),
        .corr_index         (corr_index),
        .corr_re_flat       (corr_re_flat),
        .corr_im_flat       (corr_im_flat),
        .cfg_peak_threshold (cfg_peak_threshold),
        .peak_found         (peak_found),
        .peak_bin           (peak_bin),
        .peak_index         (peak_index)
    );

    // CHECKING STATE
    integer cycle = 0;
    integer errors = 0;
    integer sample_count;
    integer output_count;
    integer peak_count;
    integer outputs_seen = 0;
    integer peaks_seen = 0;
    integer samples_checked = 0;
    integer outputs_checked = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // SAMPLE DRIVE AND SAMPLE CHECKS
    always @(negedge clk) begin
        integer phase;
        integer k;
        logic [43:0] word;
        logic [57:0] expect_word;

        cycle = cycle + 1;
        if (rst_n && cycle >= START) begin
            phase = (cycle - START) % 3;
            k = (cycle - START) / 3;
            if (phase == 1 && k < sample_count) begin
                expect_word = sample_expect[k];
                if (sample_valid !== 1'b1)
                    fail($sformatf("sample %0d: sample_valid low", k));
                if (sample_round_i !== expect_word[7:0] || sample_round_q !== expect_word[15:8])
                    fail($sformatf("sample %0d: rounded sample", k));
                if (sign_i !== sample_i[11] || sign_q !== sample_q[11])
                    fail($sformatf("sample %0d: sign bits", k));
                if (expect_word[56] && (tap_round_i !== expect_word[23:16] || tap_round_q !== expect_word[31:24]))
                    fail($sformatf("sample %0d: tap %0d", k, tap_select));
                if (expect_word[57] && (delayed_i !== expect_word[43:32] || delayed_q !== expect_word[55:44]))
                    fail($sformatf("sample %0d: delayed sample", k));
                samples_checked = samples_checked + 1;
            end else if (phase != 1 && sample_valid !== 1'b0) begin
                fail("sample_valid outside a sample cycle");
            end

            smp_valid = 1'b0;
            if (phase == 2)
                search_first = 1'b0;
            if (phase == 0 && k < sample_count) begin
                word = stimulus[k];
                smp_i = word[11:0];
                smp_q = word[23:12];
                smp_valid = 1'b1;
                tap_select = word[27:24];
                search_index = word[39:28];
                search_sample = word[40];
                search_first = word[41];
                enable_bank = word[42];
            end
        end
    end

    // BANK OUTPUT CHECKS
    always @(negedge clk) begin
        logic [255:0] expect_word;
        integer entry_sample;

        if (rst_n && corr_valid) begin
            if (outputs_seen >= output_count) begin
                fail("bank output beyond the expected list");
            end else begin
                expect_word = corr_expect[outputs_seen];
                entry_sample = expect_word[255:232];
                if (cycle != START + 3 * entry_sample + 1 + 3)
                    fail($sformatf("bank output %0d in cycle %0d, expected %0d", outputs_seen, cycle,
                                   START + 3 * entry_sample + 4));
                if (corr_index !== expect_word[227:216])
                    fail($sformatf("bank output %0d: index %0d, expected %0d", outputs_seen, corr_index,
                                   expect_word[227:216]));
                if (corr_first !== expect_word[228])
                    fail($sformatf("bank output %0d: restart flag", outputs_seen));
                if (expect_word[229]) begin
                    for (int b = 0; b < N_BINS; b++) begin
                        if (corr_re_flat[9 * b +: 9] !== expect_word[9 * b +: 9] ||
                            corr_im_flat[9 * b +: 9] !== expect_word[108 + 9 * b +: 9])
                            fail($sformatf("bank output %0d bin %0d: %0d %0d, expected %0d %0d", outputs_seen, b,
                                           $signed(corr_re_flat[9 * b +: 9]), $signed(corr_im_flat[9 * b +: 9]),
                                           $signed(expect_word[9 * b +: 9]), $signed(expect_word[108 + 9 * b +: 9])));
                    end
                    outputs_checked = outputs_checked + 1;
                end
            end
            outputs_seen = outputs_seen + 1;
        end
    end

    // PEAK CHECKS
    always @(negedge clk) begin
        logic [43:0] expect_word;
        integer confirm_sample;

        if (rst_n && peak_found) begin
            if (peaks_seen >= peak_count) begin
                fail($sformatf("unexpected peak at index %0d bin %0d", peak_index, peak_bin));
            end else begin
                expect_word = peak_expect[peaks_seen];
                confirm_sample = expect_word[43:24];
                if (cycle != START + 3 * confirm_sample + 1 + 6)
                    fail($sformatf("peak %0d in cycle %0d, expected %0d", peaks_seen, cycle,
                                   START + 3 * confirm_sample + 7));
                if (peak_index !== expect_word[23:12] || peak_bin !== expect_word[11:8])
                    fail($sformatf("peak %0d: index %0d bin %0d, expected %0d %0d", peaks_seen,
                                   peak_index, peak_bin, expect_word[23:12], expect_word[11:8]));
                else
                    $display("peak %0d: index %0d bin %0d magnitude %0d in the model", peaks_seen, peak_index,
                             peak_bin, expect_word[7:0]);
            end
            peaks_seen = peaks_seen + 1;
        end
    end

    // SEQUENCE
    initial begin
        string folder;
        integer threshold;

        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no vector folder, give +vectors=FOLDER");
        if (!$value$plusargs("threshold=%d", threshold))
            threshold = 44;
        cfg_peak_threshold = threshold[7:0];
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/samples.hex"}, sample_expect);
        $readmemh({folder, "/corr.hex"}, corr_expect);
        $readmemh({folder, "/peaks.hex"}, peak_expect);
        $readmemh({folder, "/counts.hex"}, counts);
        sample_count = counts[0];
        output_count = counts[1];
        peak_count = counts[2];

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        enable_sample = 1'b1;
        wait (cycle > START + 3 * sample_count + 40);

        if (outputs_seen != output_count)
            fail($sformatf("%0d bank outputs, expected %0d", outputs_seen, output_count));
        if (peaks_seen != peak_count)
            fail($sformatf("%0d peaks, expected %0d", peaks_seen, peak_count));
        $display("checked %0d samples, %0d of %0d bank outputs, %0d peaks", samples_checked, outputs_checked,
                 outputs_seen, peaks_seen);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
