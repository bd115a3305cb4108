// Unknown values on the events between the units, reported for the RTL run only.
module event_monitor (
    input clk_core,
    input core_rst_n,
    input enable_sample,
    input enable_bank,
    input enable_peak,
    input enable_estimator,
    input enable_sync,
    input enable_tracking,
    input enable_detector,
    input enable_output,
    input enable_buffer,
    input capture_enable,
    input peak_found,
    input estimate_done,
    input handoff_load,
    input sync_reject,
    input track_write,
    input tracking_done,
    input detector_start,
    input detector_done,
    input bit_valid,
    input bit_last
);

    wire [19:0] events = {enable_sample, enable_bank, enable_peak, enable_estimator, enable_sync,
                          enable_tracking, enable_detector, enable_output, enable_buffer, capture_enable,
                          peak_found, estimate_done, handoff_load, sync_reject, track_write, tracking_done,
                          detector_start, detector_done, bit_valid, bit_last};
    string names [20] = '{"enable_sample", "enable_bank", "enable_peak", "enable_estimator", "enable_sync",
                          "enable_tracking", "enable_detector", "enable_output", "enable_buffer", "capture_enable",
                          "peak_found", "estimate_done", "handoff_load", "sync_reject", "track_write", "tracking_done",
                          "detector_start", "detector_done", "bit_valid", "bit_last"};
    int unknown [20];

    always @(negedge clk_core) begin
        if (core_rst_n === 1'b1) begin
            for (int index = 0; index < 20; index++) begin
                if ($isunknown(events[19 - index])) begin
                    if (unknown[index] == 0) begin
                        $display("warning: internal event %s first unknown at %0t", names[index], $realtime);
                    end
                    unknown[index]++;
                end
            end
        end
    end

    final begin
        for (int index = 0; index < 20; index++) begin
            if (unknown[index] != 0) begin
                $display("warning: internal event %s unknown in %0d clk_core cycles", names[index], unknown[index]);
            end
        end
    end

endmodule

// The monitor sits inside the top so that it reads the wires between the units by name.
bind karnali_bdm event_monitor u_event_monitor (.*);
