// Carrier and timing tracking of the burst data, two derotated samples per bit into the burst buffer.
module tracking_loops (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         unit_enable,
    input         sample_valid,
    input  [11:0] sample_index,
    input  [11:0] delayed_i,
    input  [11:0] delayed_q,
    input         handoff_load,
    input  [15:0] handoff_phase,
    input  [19:0] handoff_freq,
    input  [11:0] handoff_start,
    input  [7:0]  handoff_fraction,
    input  [6:0]  data_beats,
    input  [11:0] cfg_loop_gains,
    output        track_write,
    output [9:0]  track_address,
    output [31:0] track_data,
    output        tracking_done
);

    // CLOCK GATE
    reg  enable;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else begin
            enable <= unit_enable;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SAMPLE STEPS
    // Each delayed sample opens three step cycles, and every pipeline stage does its work
    // for that sample in them, so results do not depend on the spacing of the samples.
    reg        step0;
    reg        step1;
    reg        step2;
    reg [11:0] index;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step0 <= 1'b0;
            step1 <= 1'b0;
            step2 <= 1'b0;
        end else begin
            step0 <= sample_valid;
            step1 <= step0;
            step2 <= step1;
        end
    end

    always @(posedge gated_clk) begin
        if (sample_valid) begin
            index <= sample_index;
        end
    end

    // BURST CONTROL
    reg        running;
    reg        first;
    reg [11:0] first_index;
    reg [10:0] remaining;
    reg [10:0] output_index;
    reg [6:0]  last_beat;
    reg [11:0] gains;
    reg        fired;

    wire [1:0] countdown;
    wire       due = first ? (index == first_index) : (countdown == 2'd1);
    wire       fire = step0 && running && (remaining != 11'd0) && due;
    wire [2:0] tag = {output_index < 11'd2, output_index[1:0]};
    wire [6:0] beats_count = data_beats + 7'd1;
    wire       last_write;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            first <= 1'b0;
            remaining <= 11'd0;
            output_index <= 11'd0;
            fired <= 1'b0;
        end else begin
            if (handoff_load) begin
                running <= 1'b1;
                first <= 1'b1;
                remaining <= {beats_count, 4'd0};
                output_index <= 11'd0;
            end else begin
                if (fire) begin
                    first <= 1'b0;
                    remaining <= remaining - 11'd1;
                    output_index <= output_index + 11'd1;
                end
                if (last_write) begin
                    running <= 1'b0;
                end
            end
            if (step0) begin
                fired <= fire;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (handoff_load) begin
            first_index <= handoff_start - {11'd0, handoff_fraction[7]} + 12'd2;
            last_beat <= data_beats;
            gains <= cfg_loop_gains;
        end
    end

    // INTERPOLATOR
    wire [7:0]         fraction;
    wire               second_valid;
    wire               y_valid;
    wire [2:0]         y_tag;
    wire signed [12:0] y_i;
    wire signed [12:0] y_q;

    farrow_interpolator u_farrow_interpolator (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_i     (delayed_i),
        .sample_q     (delayed_q),
        .step0        (step0),
        .step1        (step1),
        .step2        (step2),
        .fire         (fire),
        .fraction     (fraction),
        .tag          (tag),
        .second_valid (second_valid),
        .y_valid      (y_valid),
        .y_tag        (y_tag),
        .y_i          (y_i),
        .y_q          (y_q)
    );

    // NCO AND DEROTATOR
    wire signed [19:0] nu;
    wire signed [21:0] kick;
    wire signed [9:0]  cosine;
    wire signed [9:0]  negative_sum;
    wire signed [9:0]  difference;

    nco u_nco (
        .clk          (gated_clk),
        .load         (handoff_load),
        .load_phase   (handoff_phase),
        .load_freq    (handoff_freq),
        .step1        (step1),
        .step2        (step2),
        .advance      (second_valid),
        .nu           (nu),
        .kick         (kick),
        .cosine       (cosine),
        .negative_sum (negative_sum),
        .difference   (difference)
    );

    wire              z_valid;
    wire [2:0]        z_tag;
    wire signed [7:0] out_i;
    wire signed [7:0] out_q;

    derotator u_derotator (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .step0        (step0),
        .step1        (step1),
        .step2        (step2),
        .y_valid      (y_valid),
        .y_tag        (y_tag),
        .y_i          (y_i),
        .y_q          (y_q),
        .cosine       (cosine),
        .negative_sum (negative_sum),
        .difference   (difference),
        .z_valid      (z_valid),
        .z_tag        (z_tag),
        .out_i        (out_i),
        .out_q        (out_q)
    );

    // PHASE DETECTORS AND LOOPS
    wire              detector_valid;
    wire [2:0]        detector_tag;
    wire [9:0]        theta_start;
    wire signed [9:0] newer;
    wire signed [9:0] older;

    tracking_angle u_tracking_angle (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .step0          (step0),
        .step1          (step1),
        .step2          (step2),
        .z_valid        (z_valid),
        .z_tag          (z_tag),
        .in_i           (out_i),
        .in_q           (out_q),
        .detector_valid (detector_valid),
        .detector_tag   (detector_tag),
        .theta_start    (theta_start),
        .newer          (newer),
        .older          (older)
    );

    carrier_loop u_carrier_loop (
        .clk                (gated_clk),
        .load               (handoff_load),
        .proportional_shift (gains[3:0]),
        .integral_shift     (gains[7:4]),
        .step0              (step0),
        .step1              (step1),
        .step2              (step2),
        .detector_valid     (detector_valid),
        .detector_tag       (detector_tag),
        .theta_start        (theta_start),
        .newer              (newer),
        .older              (older),
        .consume            (second_valid),
        .nu                 (nu),
        .kick               (kick)
    );

    timing_loop u_timing_loop (
        .clk            (gated_clk),
        .load           (handoff_load),
        .load_fraction  (handoff_fraction),
        .timing_shift   (gains[11:8]),
        .step0          (step0),
        .step1          (step1),
        .step2          (step2),
        .fired          (fired),
        .detector_valid (detector_valid),
        .detector_tag   (detector_tag),
        .newer          (newer),
        .older          (older),
        .fraction       (fraction),
        .countdown      (countdown)
    );

    // WORD WRITES
    reg        [7:0]  held_i;
    reg        [7:0]  held_q;
    reg               write;
    reg        [9:0]  address;
    reg        [9:0]  write_address;
    reg        [31:0] data;
    reg               last;
    reg               done;

    wire store = step0 && z_valid && running;

    always @(posedge gated_clk) begin
        if (store && !z_tag[0]) begin
            held_i <= out_i;
            held_q <= out_q;
        end
        if (store && z_tag[0]) begin
            data <= {out_q, out_i, held_q, held_i};
            write_address <= address;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
            last <= 1'b0;
            done <= 1'b0;
            address <= 10'd0;
        end else begin
            write <= store && z_tag[0];
            last <= store && z_tag[0] && (address == {last_beat, 3'b111});
            done <= last;
            if (handoff_load) begin
                address <= 10'd0;
            end else if (store && z_tag[0]) begin
                address <= address + 10'd1;
            end
        end
    end

    assign last_write = last;
    assign track_write = write;
    assign track_address = write_address;
    assign track_data = data;
    assign tracking_done = done;

endmodule
