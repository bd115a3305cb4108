// Unit testbench for sample input, correlator bank and peak search against model vectors.
module frontend_tb;

    parameter N_BINS = 8;
    parameter MAX_SAMPLES = 8192;
    parameter MAX_OUTPUTS = 4096;
    localparam START = 20;
    localparam LANES = (N_BINS + 5) / 6;
    localparam GROUPS = (N_BINS + LANES - 1) / LANES;
    localparam PEAK_LATENCY = 11;        // port cycle of the confirming sample to peak_found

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
    logic        enable_peak;
    logic        peak_gap = 1'b0;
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
    wire [9*LANES-1:0]    corr_re_flat;
    wire [9*LANES-1:0]    corr_im_flat;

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
        .unit_enable        (enable_peak),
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
    integer spacing = 3;
    integer group_seen = 0;
    integer stage_loads = 0;
    integer gap_sample = -1;
    integer gap_delay = 2;
    integer groups_taken = 0;
    integer evaluations_checked = 0;
    integer evaluations_dropped = 0;
    integer limits_checked = 0;
    logic   peak_clock_on = 1'b0;
    logic [15:0] evaluation_expect [0:MAX_OUTPUTS-1];

    assign enable_peak = enable_bank & ~peak_gap;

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
            phase = (cycle - START) % spacing;
            k = (cycle - START) / spacing;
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

            // With +gap=K the peak search alone is off for three cycles, from gap_delay cycles after
            // the port cycle of sample K.
            peak_gap = (gap_sample >= 0 && cycle >= START + spacing * gap_sample + gap_delay &&
                        cycle < START + spacing * gap_sample + gap_delay + 3);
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

    // BANK OUTPUT AND EVALUATION CHECKS
    // Each evaluation is GROUPS consecutive cycles of corr_valid, lane l of group g holding bin
    // LANES * g + l. The maximum and its bin are read where the peak search settles the
    // evaluation, in the cycle after its last group, so ties and unused slots are checked on
    // every evaluation and not only at the few peaks. An evaluation settles only if the peak
    // search took all its groups and still runs in that cycle.
    integer settle_output = -1;
    logic   settle_expected = 1'b0;

    always @(posedge clk)
        peak_clock_on <= enable_peak;

    always @(negedge clk) begin
        logic [255:0] expect_word;
        integer entry_sample;
        integer bin;

        if (rst_n && settle_output >= 0) begin
            if (!(settle_expected && peak_clock_on)) begin
                evaluations_dropped = evaluations_dropped + 1;
                if (u_peak_search.settle !== 1'b0)
                    fail($sformatf("evaluation %0d settled with the peak search off in one of its cycles", settle_output));
            end else if (u_peak_search.settle !== 1'b1) begin
                fail($sformatf("evaluation %0d did not settle", settle_output));
            end else begin
                // The limit must follow the noise estimate before the evaluation that uses it.
                if (u_peak_search.state != 0) begin
                    if (u_peak_search.limit !== 12'((32'(u_peak_search.noise) * 32'(cfg_peak_threshold)) >> 10))
                        fail($sformatf("evaluation %0d: limit %0d for noise %0d", settle_output,
                                       u_peak_search.limit, u_peak_search.noise));
                    limits_checked = limits_checked + 1;
                end
            end
            if (settle_expected && peak_clock_on && u_peak_search.settle === 1'b1 && corr_expect[settle_output][229]) begin
                if (u_peak_search.best_magnitude !== evaluation_expect[settle_output][7:0] ||
                    u_peak_search.best_bin !== evaluation_expect[settle_output][11:8])
                    fail($sformatf("evaluation %0d: maximum %0d in bin %0d, expected %0d in bin %0d",
                                   settle_output, u_peak_search.best_magnitude, u_peak_search.best_bin,
                                   evaluation_expect[settle_output][7:0], evaluation_expect[settle_output][11:8]));
                evaluations_checked = evaluations_checked + 1;
            end
        end else if (rst_n && u_peak_search.settle) begin
            fail("evaluation settled without a bank output");
        end
        settle_output = -1;

        if (rst_n && corr_valid) begin
            groups_taken = groups_taken + (peak_clock_on ? 1 : 0);
            if (group_seen == GROUPS - 1 && outputs_seen < output_count) begin
                settle_output = outputs_seen;
                settle_expected = (groups_taken == GROUPS);
                groups_taken = 0;
            end
            if (outputs_seen >= output_count) begin
                fail("bank output beyond the expected list");
            end else begin
                expect_word = corr_expect[outputs_seen];
                entry_sample = expect_word[255:232];
                if (cycle != START + spacing * entry_sample + 4 + group_seen)
                    fail($sformatf("bank output %0d group %0d in cycle %0d, expected %0d", outputs_seen, group_seen,
                                   cycle, START + spacing * entry_sample + 4 + group_seen));
                if (corr_index !== expect_word[227:216])
                    fail($sformatf("bank output %0d: index %0d, expected %0d", outputs_seen, corr_index,
                                   expect_word[227:216]));
                if (corr_first !== expect_word[228])
                    fail($sformatf("bank output %0d: restart flag", outputs_seen));
                if (expect_word[229]) begin
                    for (int l = 0; l < LANES; l++) begin
                        bin = LANES * group_seen + l;
                        if (bin < N_BINS && (corr_re_flat[9 * l +: 9] !== expect_word[9 * bin +: 9] ||
                                             corr_im_flat[9 * l +: 9] !== expect_word[108 + 9 * bin +: 9]))
                            fail($sformatf("bank output %0d bin %0d: %0d %0d, expected %0d %0d", outputs_seen, bin,
                                           $signed(corr_re_flat[9 * l +: 9]), $signed(corr_im_flat[9 * l +: 9]),
                                           $signed(expect_word[9 * bin +: 9]),
                                           $signed(expect_word[108 + 9 * bin +: 9])));
                    end
                    if (group_seen == GROUPS - 1)
                        outputs_checked = outputs_checked + 1;
                end
            end
            if (group_seen == GROUPS - 1) begin
                outputs_seen = outputs_seen + 1;
                group_seen = 0;
            end else begin
                group_seen = group_seen + 1;
            end
        end else if (rst_n && group_seen != 0) begin
            fail($sformatf("bank output %0d ends after %0d groups", outputs_seen, group_seen));
            group_seen = 0;
            groups_taken = 0;
            outputs_seen = outputs_seen + 1;
        end

    end

    // TREE LOADS
    // The delay line may change only at an edge that takes an entry, and the popcount stage and
    // output registers may load only in the GROUPS cycles after it and the cycle after each of
    // those. The expected edges come from the stimulus, and the load enables are read at the
    // popcount trees themselves.
    logic         bank_clock_on = 1'b0;
    logic [126:0] line_i_before;
    logic [126:0] line_q_before;
    logic         shift_before = 1'b0;
    integer       stage_window = 0;
    integer       output_window = 0;
    logic         inputs_may_change = 1'b0;
    logic [LANES-1:0] stage_load_seen;
    logic [LANES-1:0] output_load_seen;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : tree_probe
            assign stage_load_seen[lane] = u_correlator_bank.lanes[lane].u_bin.u_popcount_re.stage_load &
                                           u_correlator_bank.lanes[lane].u_bin.u_popcount_im.stage_load;
            assign output_load_seen[lane] = u_correlator_bank.lanes[lane].u_bin.output_load;

            logic [255:0] tree_inputs;
            logic [255:0] tree_inputs_before;

            assign tree_inputs = {u_correlator_bank.lanes[lane].u_bin.u_popcount_re.bits,
                                  u_correlator_bank.lanes[lane].u_bin.u_popcount_im.bits};

            // The tree inputs may change only with an entry or a new group, so the trees are
            // still between evaluations.
            always @(posedge clk) begin
                if (rst_n && cycle > START && !inputs_may_change && tree_inputs !== tree_inputs_before)
                    fail($sformatf("lane %0d: tree inputs change between evaluations", lane));
                tree_inputs_before = tree_inputs;
            end

            always @(posedge clk) begin
                if (rst_n && cycle > START && bank_clock_on) begin
                    if (u_correlator_bank.lanes[lane].u_bin.u_popcount_re.stage_load !==
                        u_correlator_bank.lanes[lane].u_bin.u_popcount_im.stage_load)
                        fail($sformatf("lane %0d: the two trees load apart", lane));
                    if (stage_load_seen[lane] && stage_window == 0)
                        fail($sformatf("lane %0d: popcount stage registers load outside an evaluation", lane));
                    if (output_load_seen[lane] && output_window == 0)
                        fail($sformatf("lane %0d: bank output registers load outside an evaluation", lane));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        logic shift_now;

        shift_now = sample_valid && search_sample && !search_index[0] && bank_clock_on;
        if (rst_n && cycle > START) begin
            if (!shift_before && (u_correlator_bank.line_i !== line_i_before || u_correlator_bank.line_q !== line_q_before))
                fail("delay line changed without an entry");
            if (bank_clock_on && stage_load_seen[0])
                stage_loads = stage_loads + 1;
        end
        output_window <= (stage_window > 0 && bank_clock_on) ? 1 : 0;
        inputs_may_change <= shift_now || (stage_window > 1 && bank_clock_on);
        if (shift_now)
            stage_window <= GROUPS;
        else if (stage_window > 0)
            stage_window <= bank_clock_on ? stage_window - 1 : 0;
        shift_before = shift_now;
        line_i_before = u_correlator_bank.line_i;
        line_q_before = u_correlator_bank.line_q;
        bank_clock_on <= enable_bank;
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
                if (cycle != START + spacing * confirm_sample + PEAK_LATENCY)
                    fail($sformatf("peak %0d in cycle %0d, expected %0d", peaks_seen, cycle,
                                   START + spacing * confirm_sample + PEAK_LATENCY));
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
        if (!$value$plusargs("spacing=%d", spacing))
            spacing = 3;
        if (spacing < 3)
            $fatal(1, "samples must be at least three cycles apart");
        if (!$value$plusargs("gap=%d", gap_sample))
            gap_sample = -1;
        if (!$value$plusargs("gap_delay=%d", gap_delay))
            gap_delay = 2;
        cfg_peak_threshold = threshold[7:0];
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/samples.hex"}, sample_expect);
        $readmemh({folder, "/corr.hex"}, corr_expect);
        $readmemh({folder, "/peaks.hex"}, peak_expect);
        $readmemh({folder, "/evaluations.hex"}, evaluation_expect);
        $readmemh({folder, "/counts.hex"}, counts);
        sample_count = counts[0];
        output_count = counts[1];
        peak_count = counts[2];

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        enable_sample = 1'b1;
        wait (cycle > START + spacing * sample_count + 40);

        if (outputs_seen != output_count)
            fail($sformatf("%0d bank outputs, expected %0d", outputs_seen, output_count));
        if (peaks_seen != peak_count)
            fail($sformatf("%0d peaks, expected %0d", peaks_seen, peak_count));
        if (gap_sample >= 0 && evaluations_dropped == 0)
            fail("the peak search gap dropped no evaluation");
        if (stage_loads != GROUPS * output_count)
            fail($sformatf("%0d popcount stage loads, expected %0d", stage_loads, GROUPS * output_count));
        if (limits_checked == 0 || evaluations_checked == 0)
            fail("no limit or no evaluation was checked");
        $display("checked %0d samples, %0d of %0d bank outputs, %0d evaluations (%0d dropped), %0d limits, %0d peaks, %0d stage loads at %0d cycles a sample",
                 samples_checked, outputs_checked, outputs_seen, evaluations_checked, evaluations_dropped, limits_checked,
                 peaks_seen, stage_loads, spacing);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
