// Host register port with a four-phase handshake between clk_cfg and clk_core.
module register_port (
    input             clk_cfg,
    input             rst_cfg_n,
    input             cfg_req,
    input             cfg_we,
    input      [5:0]  cfg_addr,
    input      [31:0] cfg_wdata,
    output reg        cfg_ack,
    output reg [31:0] cfg_rdata,
    input             clk_core,
    input             rst_core_n,
    input             scan_en,
    input      [1:0]  bank0_state,
    input      [1:0]  bank1_state,
    input             searching,
    input             burst_event,
    input             drop_event,
    input             miss_event,
    input             reject_event,
    input             collision_event,
    input             peak_found,
    input      [3:0]  peak_bin,
    input             handoff_load,
    input      [5:0]  handoff_cycles,
    input      [1:0]  handoff_candidate,
    input      [19:0] est_freq,
    input      [15:0] est_index,
    input      [10:0] est_timing,
    output            control_enable,
    output     [11:0] search_offset,
    output     [11:0] search_length,
    output     [6:0]  data_beats,
    output     [7:0]  peak_threshold,
    output     [7:0]  sync_threshold,
    output     [7:0]  llr_scale,
    output     [11:0] loop_gains,
    input             mbist_busy,
    input      [10:0] mbist_status,
    input      [31:0] mbist_fail,
    output            mbist_start_request
);

    reg         request_in;
    reg         request_out;
    reg         hold_write;
    reg  [5:0]  hold_address;
    reg  [31:0] hold_data;
    wire        acknowledge_sync;
    wire        request_sync;
    reg         acknowledge_core;
    reg         access_pending;
    reg         core_write;
    reg  [5:0]  core_address;
    reg  [31:0] core_data;
    reg  [31:0] core_read_data;
    wire [31:0] read_value;

    // HOST SIDE

    wire access_start = request_in & ~request_out & ~cfg_ack & ~acknowledge_sync;
    wire access_done = request_out & acknowledge_sync;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            request_in <= 1'b0;
            request_out <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            request_in <= cfg_req;
            if (access_start) begin
                request_out <= 1'b1;
            end else if (access_done) begin
                request_out <= 1'b0;
            end
            if (access_done) begin
                cfg_ack <= 1'b1;
            end else if (~request_in) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // The hold registers have no reset, so a reset of the host side never
    // changes a value that the core side may be sampling. They load only at
    // the start of an access, and the read data only at its end, so each
    // group has a clock gate that opens in that cycle alone.
    wire hold_clk;
    wire rdata_clk;

    clock_gate u_hold_clock_gate (
        .clk         (clk_cfg),
        .enable      (access_start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    clock_gate u_rdata_clock_gate (
        .clk         (clk_cfg),
        .enable      (access_done),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge hold_clk) begin
        if (access_start) begin
            hold_write <= cfg_we;
            hold_address <= cfg_addr;
            hold_data <= cfg_wdata;
        end
    end

    always @(posedge rdata_clk) begin
        if (access_done) begin
            cfg_rdata <= core_read_data;
        end
    end

    synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_acknowledge_sync (
        .clk      (clk_cfg),
        .rst_n    (rst_cfg_n),
        .data_in  (acknowledge_core),
        .data_out (acknowledge_sync)
    );

    // CORE SIDE
    synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (request_out),
        .data_out (request_sync)
    );

    wire core_start = request_sync & ~acknowledge_core & ~access_pending;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_pending <= 1'b0;
            acknowledge_core <= 1'b0;
        end else begin
            access_pending <= core_start;
            if (access_pending) begin
                acknowledge_core <= 1'b1;
            end else if (~request_sync) begin
                acknowledge_core <= 1'b0;
            end
        end
    end

    // The core copies load when an access starts on the core side, and the
    // read data one cycle later, each behind a clock gate of its own.
    wire copy_clk;
    wire read_clk;

    clock_gate u_copy_clock_gate (
        .clk         (clk_core),
        .enable      (core_start),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    clock_gate u_read_clock_gate (
        .clk         (clk_core),
        .enable      (access_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge copy_clk) begin
        if (core_start) begin
            core_write <= hold_write;
            core_address <= hold_address;
            core_data <= hold_data;
        end
    end

    always @(posedge read_clk) begin
        if (access_pending) begin
            core_read_data <= read_value;
        end
    end

    // REGISTER FILE
    register_file u_register_file (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .access            (access_pending),
        .access_write      (core_write),
        .access_address    (core_address),
        .access_data       (core_data),
        .read_value        (read_value),
        .bank0_state       (bank0_state),
        .bank1_state       (bank1_state),
        .searching         (searching),
        .burst_event       (burst_event),
        .drop_event        (drop_event),
        .miss_event        (miss_event),
        .reject_event      (reject_event),
        .collision_event   (collision_event),
        .peak_found        (peak_found),
        .peak_bin          (peak_bin),
        .handoff_load      (handoff_load),
        .handoff_cycles    (handoff_cycles),
        .handoff_candidate (handoff_candidate),
        .est_freq          (est_freq),
        .est_index         (est_index),
        .est_timing        (est_timing),
        .control_enable    (control_enable),
        .search_offset     (search_offset),
        .search_length     (search_length),
        .data_beats        (data_beats),
        .peak_threshold    (peak_threshold),
        .sync_threshold    (sync_threshold),
        .llr_scale         (llr_scale),
        .loop_gains        (loop_gains),
        .mbist_busy          (mbist_busy),
        .mbist_status        (mbist_status),
        .mbist_fail          (mbist_fail),
        .mbist_start_request (mbist_start_request)
    );

endmodule
