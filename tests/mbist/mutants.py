#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RUN = os.path.join(ROOT, "tests", "mbist", "run.sh")
CASE_SECONDS = 300

# MUTANTS
# Each mutant is (name, change, file, [(text, replacement), ...]) on the lines of release 3.0's
# memory self-test. Every text must occur exactly once in its file; the pairs apply together.
SEQUENCER = "mbist_sequencer.v"
STATUS = "mbist_status.v"
BIST = "memory_bist.v"
DECODER = "mbist_decoder.v"
CHECK = "mbist_check.v"
SRAM32 = "sram_512x32.v"
SRAM64 = "sram_64x64.v"
BURST = "burst_buffer.v"
TRELLIS = "trellis_detector.v"
TOP = "karnali_bdm.v"
SLOT = "slot_control.v"
OUTPUT = "llr_output.v"
REGISTERS = "register_file.v"

MUTANTS = [
    # memory_bist
    ("bist_gate_no_busy", "memory_bist clock gate without busy", BIST,
     [("(busy | start_request | reset_on)", "(start_request | reset_on)")]),
    ("bist_gate_no_request", "memory_bist clock gate without start_request", BIST,
     [("(busy | start_request | reset_on)", "(busy | reset_on)")]),
    ("bist_gate_no_reset", "memory_bist clock gate without reset_on", BIST,
     [("(busy | start_request | reset_on)", "(busy | start_request)")]),
    ("bist_burst_backgrounds_5", "burst group with 5 backgrounds", BIST,
     [(".BACKGROUNDS  (6),", ".BACKGROUNDS  (5),")]),
    ("bist_metric_backgrounds_6", "metric group with 6 backgrounds", BIST,
     [(".BACKGROUNDS  (7),", ".BACKGROUNDS  (6),")]),
    ("bist_check_bb0_reads_bb1", "u_check_bb0 compares bb1's read data", BIST,
     [(".read_data (burst_read_data[31:0]),", ".read_data (burst_read_data[63:32]),")]),
    ("bist_fail_bb2_bb3_swapped", "fail bits of u_check_bb2 and u_check_bb3 swapped", BIST,
     [(".fail      (burst_fail[2])", ".fail      (burst_fail[3])"),
      (".fail      (burst_fail[3])", ".fail      (burst_fail[2])")]),
    ("bist_check_mb1_reads_mb2", "u_check_mb1 compares mb2's read data", BIST,
     [(".read_data (metric_read_data[127:64]),", ".read_data (metric_read_data[191:128]),")]),
    ("bist_check_bb3_no_compare", "u_check_bb3 compare tied low", BIST,
     [(".compare   (burst_compare),\n        .expected  (burst_pattern_east),\n        .read_data (burst_read_data[127:96]),",
       ".compare   (1'b0),\n        .expected  (burst_pattern_east),\n        .read_data (burst_read_data[127:96]),")]),

    # mbist_sequencer
    ("sequencer_entry_short", "one entry cycle less (ENTRY W - 2)", SEQUENCER,
     [("ENTRY = (1 << A) - 3;", "ENTRY = (1 << A) - 2;")]),
    ("sequencer_first_plus_one", "later backgrounds start at W + 1", SEQUENCER,
     [("FIRST = 1 << A;", "FIRST = (1 << A) + 1;")]),
    ("sequencer_last_three_idle", "three idle cycles a background (LAST 11W + 2)", SEQUENCER,
     [("LAST = 11 * (1 << A) + 3;", "LAST = 11 * (1 << A) + 2;")]),
    ("sequencer_exit_short", "one exit cycle (EXIT LAST + 1)", SEQUENCER,
     [("EXIT = LAST + 2;", "EXIT = LAST + 1;")]),
    ("sequencer_element_bits", "element from u[A+2:A]", SEQUENCER,
     [("element = value[A+3:A+1];", "element = value[A+2:A];")]),
    ("sequencer_decode_single_no_5", "decode: element 5 not single", SEQUENCER,
     [("            element = value[A+3:A+1];\n            single = (element == 3'd0) | (element == 3'd5);",
       "            element = value[A+3:A+1];\n            single = (element == 3'd0);")]),
    ("sequencer_idle_no_element5_term", "idle without the element 5 half", SEQUENCER,
     [("idle = ((element == 3'd5) & value[A]) | (value[A+3:A] == 4'd0);",
       "idle = (value[A+3:A] == 4'd0);")]),
    ("sequencer_operate_always", "operate term stuck at 1", SEQUENCER,
     [("decode = {~idle,", "decode = {1'b1,")]),
    ("sequencer_write_on_even", "elements 1 to 4 write on u[0] = 0", SEQUENCER,
     [("~idle & ((element == 3'd0) | (~single & value[0])),",
       "~idle & ((element == 3'd0) | (~single & ~value[0])),")]),
    ("sequencer_read_no_element5", "element 5 reads not compared", SEQUENCER,
     [("~idle & ((element == 3'd5) | (~single & ~value[0])),", "~idle & (~single & ~value[0]),")]),
    ("sequencer_write_polarity_4", "write polarity of elements 1 and 4", SEQUENCER,
     [("(element == 3'd1) | (element == 3'd3),", "(element == 3'd1) | (element == 3'd4),")]),
    ("sequencer_read_polarity_3", "read polarity of elements 2 and 3", SEQUENCER,
     [("(element == 3'd2) | (element == 3'd4)};", "(element == 3'd2) | (element == 3'd3)};")]),
    ("sequencer_compare_one_behind", "compare one cycle after the read", SEQUENCER,
     [("wire [A+3:0] issued = count - 2'd2;", "wire [A+3:0] issued = count - 2'd1;")]),
    ("sequencer_memory_enable_or", "bist_memory_enable running | now[4]", SEQUENCER,
     [("assign bist_memory_enable = running & now[4];", "assign bist_memory_enable = running | now[4];")]),
    ("sequencer_address_no_complement", "elements 3 and 4 run up", SEQUENCER,
     [("(down ? ~count[A:1] : count[A:1])", "count[A:1]")]),
    ("sequencer_address_single_pairs", "elements 0 and 5 address u[A:1]", SEQUENCER,
     [("single ? count[A-1:0] :", "single ? count[A:1] :")]),
    ("sequencer_down_only_3", "element 4 runs up", SEQUENCER,
     [("wire         down = (element == 3'd3) | (element == 3'd4);", "wire         down = (element == 3'd3);")]),
    ("sequencer_polarity_now", "polarity from the current read", SEQUENCER,
     [("wire polarity = bist_write ? now[1] : then[0];", "wire polarity = bist_write ? now[1] : now[0];")]),
    ("sequencer_low_no_polarity", "low term without the polarity", SEQUENCER,
     [("assign low_term[k] = (|(stripe[2:0] & MASK)) ^ polarity;",
       "assign low_term[k] = |(stripe[2:0] & MASK);")]),
    ("sequencer_high_term_zero", "high term stuck at 0", SEQUENCER,
     [("assign high_term[k] = |(stripe[STRIPES-1:3] & MASK);", "assign high_term[k] = 1'b0;")]),
    ("sequencer_metric_five_stripes", "five stripes for the 64x64", SEQUENCER,
     [("localparam STRIPES = A == 9 ? 5 : 6;", "localparam STRIPES = A == 9 ? 5 : 5;")]),
    ("sequencer_reset_running", "running resets to 1", SEQUENCER,
     [("            running <= 1'b0;\n            count <= ENTRY;", "            running <= 1'b1;\n            count <= ENTRY;")]),
    ("sequencer_reset_test_enable", "test_enable resets to 1", SEQUENCER,
     [("            background <= 3'd0;\n            test_enable <= 1'b0;\n            bist_enable <= 1'b0;\n        end else if",
       "            background <= 3'd0;\n            test_enable <= 1'b1;\n            bist_enable <= 1'b0;\n        end else if")]),
    ("sequencer_start_no_test_enable", "start leaves test_enable low", SEQUENCER,
     [("                test_enable <= 1'b1;\n                bist_enable <= 1'b1;",
       "                test_enable <= 1'b0;\n                bist_enable <= 1'b1;")]),
    ("sequencer_no_final_check", "every background wraps, the test never ends", SEQUENCER,
     [("if (count == LAST && background != FINAL_BACKGROUND) begin", "if (count == LAST) begin")]),
    ("sequencer_test_enable_kept", "test_enable not cleared at the end", SEQUENCER,
     [("                test_enable <= 1'b0;\n            end\n            if (count == EXIT)",
       "                test_enable <= 1'b1;\n            end\n            if (count == EXIT)")]),
    ("sequencer_bist_enable_kept", "bist_enable not cleared at the exit", SEQUENCER,
     [("                running <= 1'b0;\n                bist_enable <= 1'b0;",
       "                running <= 1'b0;\n                bist_enable <= 1'b1;")]),
    ("sequencer_flags_not_cleared", "start does not clear the flags", SEQUENCER,
     [("end else if (start && !running) begin", "end else if (1'b0) begin")]),
    ("sequencer_flags_not_sticky", "flags follow fail", SEQUENCER,
     [("flags <= flags | fail;", "flags <= fail;")]),

    # mbist_status
    ("status_take_no_busy", "start rule without ~busy", STATUS,
     [("wire take = start_request & ~busy & ~control_enable & block_idle;",
       "wire take = start_request & ~control_enable & block_idle;")]),
    ("status_take_no_enable", "start rule without ~control_enable", STATUS,
     [("wire take = start_request & ~busy & ~control_enable & block_idle;",
       "wire take = start_request & ~busy & block_idle;")]),
    ("status_take_no_idle", "start rule without block_idle", STATUS,
     [("wire take = start_request & ~busy & ~control_enable & block_idle;",
       "wire take = start_request & ~busy & ~control_enable;")]),
    ("status_start_from_request", "start register loads start_request", STATUS,
     [("start <= take;", "start <= start_request;")]),
    ("status_done_not_cleared", "take does not clear done", STATUS,
     [("                busy <= 1'b1;\n                done <= 1'b0;", "                busy <= 1'b1;\n                done <= done;")]),
    ("status_refused_not_cleared", "take does not clear refused", STATUS,
     [("                done <= 1'b0;\n                refused <= 1'b0;\n            end else begin",
       "                done <= 1'b0;\n                refused <= refused;\n            end else begin")]),
    ("status_refused_not_set", "a refusal does not set refused", STATUS,
     [("                    refused <= 1'b1;", "                    refused <= 1'b0;")]),
    ("status_end_no_start_term", "busy end without !start", STATUS,
     [("if (busy && !start && !burst_running && !metric_running) begin",
       "if (busy && !burst_running && !metric_running) begin")]),
    ("status_end_no_burst_term", "busy end without !burst_running", STATUS,
     [("if (busy && !start && !burst_running && !metric_running) begin",
       "if (busy && !start && !metric_running) begin")]),
    ("status_burst_macro_order", "burst macro priority from the highest", STATUS,
     [("burst_flags[0] ? 2'd0 : burst_flags[1] ? 2'd1 : burst_flags[2] ? 2'd2 : 2'd3",
       "burst_flags[3] ? 2'd3 : burst_flags[2] ? 2'd2 : burst_flags[1] ? 2'd1 : 2'd0")]),
    ("status_metric_macro_1_2", "metric macros 1 and 2 swapped", STATUS,
     [("metric_flags[1] ? 2'd1 : 2'd2", "metric_flags[1] ? 2'd2 : 2'd1")]),
    ("status_record_not_cleared", "take does not clear the record", STATUS,
     [("        end else if (take) begin\n            recorded <= 1'b0;", "        end else if (take) begin\n            recorded <= recorded;")]),
    ("status_record_last", "record without !recorded, keeps the last failure", STATUS,
     [("end else if (!recorded && !start && (burst_failed || |metric_flags)) begin",
       "end else if (!start && (burst_failed || |metric_flags)) begin")]),
    ("status_record_in_start", "record without !start", STATUS,
     [("end else if (!recorded && !start && (burst_failed || |metric_flags)) begin",
       "end else if (!recorded && (burst_failed || |metric_flags)) begin")]),
    ("status_record_macro_swapped", "record_macro operands swapped", STATUS,
     [("record_macro <= burst_failed ? burst_macro : metric_macro;", "record_macro <= burst_failed ? metric_macro : burst_macro;")]),
    ("status_record_background_swapped", "record_background operands swapped", STATUS,
     [("record_background <= burst_failed ? burst_background : metric_background;",
       "record_background <= burst_failed ? metric_background : burst_background;")]),
    ("status_record_count_burst", "record_count always the burst count", STATUS,
     [("record_count <= burst_failed ? burst_count : {3'd0, metric_count};", "record_count <= burst_count;")]),
    ("status_operation_two", "operation u - 2", STATUS,
     [("wire [12:0] operation = record_count - 13'd3;", "wire [12:0] operation = record_count - 13'd2;")]),
    ("status_element_metric_bits", "metric element from u[8:6]", STATUS,
     [("record_metric ? operation[9:7] : operation[12:10];", "record_metric ? operation[8:6] : operation[12:10];")]),
    ("status_single_no_5", "status: element 5 not single", STATUS,
     [("wire        single = (element == 3'd0) | (element == 3'd5);", "wire        single = (element == 3'd0);")]),
    ("status_down_no_4", "status: element 4 not down", STATUS,
     [("wire        down = (element == 3'd3) | (element == 3'd4);", "wire        down = (element == 3'd3);")]),
    ("status_burst_word_pairs", "burst word u[8:0] in elements 1 to 4", STATUS,
     [(": (single ? operation[8:0] : operation[9:1]);", ": (single ? operation[8:0] : operation[8:0]);")]),
    ("status_burst_no_complement", "burst address not complemented in elements 3 and 4", STATUS,
     [("{3'd0, ~word[5:0]} : ~word) : word;", "{3'd0, ~word[5:0]} : word) : word;")]),
    ("status_pass_without_flags", "pass is done", STATUS,
     [("assign status = {flags, done & ~|flags, refused, done, busy};", "assign status = {flags, done, refused, done, busy};")]),
    ("status_flag_groups_swapped", "burst flags above the metric flags", STATUS,
     [("wire [6:0]  flags = {metric_flags, burst_flags};", "wire [6:0]  flags = {burst_flags, metric_flags};")]),
    ("status_fail_macro_fields", "metric bit below the macro number", STATUS,
     [("record_metric, record_macro, element,", "record_macro, record_metric, element,")]),
    ("status_fail_element_background", "element and background fields swapped", STATUS,
     [("element, record_background, address}", "record_background, element, address}")]),
    ("status_fail_always_valid", "MBIST_FAIL without recorded", STATUS,
     [("assign fail = recorded ?", "assign fail = 1'b1 ?")]),

    # mbist_decoder, mbist_check
    ("decoder_no_high_term", "decoder without the high term", DECODER,
     [("assign data[k] = low_term[k % 8] ^ high_term[k / 8];", "assign data[k] = low_term[k % 8];")]),
    ("decoder_low_term_shifted", "decoder takes low term k + 1", DECODER,
     [("assign data[k] = low_term[k % 8] ^ high_term[k / 8];", "assign data[k] = low_term[(k + 1) % 8] ^ high_term[k / 8];")]),
    ("decoder_low_buffer_inverted", "low bits inverted", DECODER,
     [(".A (low_term[k]),", ".A (~low_term[k]),")]),
    ("decoder_bit_13_low_term_lost", "decoder bit 13 without its low term, written and expected alike", DECODER,
     [("assign data[k] = low_term[k % 8] ^ high_term[k / 8];",
       "assign data[k] = (k == 13) ? high_term[k / 8] : low_term[k % 8] ^ high_term[k / 8];")]),
    ("sequencer_stripe_constant", "stripe line k decoded from background (k ^ 2) + 1", SEQUENCER,
     [("assign stripe[k] = (background == k + 1);", "assign stripe[k] = (background == (k ^ 2) + 1);")]),
    # The sign-off's release draw leaves these, which the ports cannot show with fault-free SRAMs:
    # the wrong word is written and expected alike. Mutant 17 inverts bit 1 of the 2-bit constant
    # k + 1 of one stripe line of u_sequencer_mb (k = 1 or 2; the draw does not say which), mutant 19
    # holds low term 5 at 0 in the upper bits of a metric decoder (here of all three, which share
    # their parameters).
    ("signoff_17_stripe_1_metric", "metric stripe line 1 decoded from background 0", SEQUENCER,
     [("assign stripe[k] = (background == k + 1);",
       "assign stripe[k] = (A == 6 && k == 1) ? (background == 0) : (background == k + 1);")]),
    ("signoff_17_stripe_2_metric", "metric stripe line 2 decoded from background 1", SEQUENCER,
     [("assign stripe[k] = (background == k + 1);",
       "assign stripe[k] = (A == 6 && k == 2) ? (background == 1) : (background == k + 1);")]),
    ("signoff_19_low_term_5_metric", "metric decoders' low term 5 at 0 above bit 7", DECODER,
     [("assign data[k] = low_term[k % 8] ^ high_term[k / 8];",
       "assign data[k] = ((WIDTH == 64 && k % 8 == 5) ? 1'b0 : low_term[k % 8]) ^ high_term[k / 8];")]),
    ("check_and_reduction", "check fails only when every bit differs", CHECK,
     [("assign fail = compare & |(read_data ^ expected);", "assign fail = compare & &(read_data ^ expected);")]),
    ("check_no_compare", "check without compare", CHECK,
     [("assign fail = compare & |(read_data ^ expected);", "assign fail = |(read_data ^ expected);")]),

    # SRAM wrappers
    ("sram32_request_reset_one", "512x32 request enable resets to 1", SRAM32,
     [("            request_enable <= 1'b0;", "            request_enable <= 1'b1;")]),
    ("sram32_request_sync_reset", "512x32 request enable without its asynchronous reset", SRAM32,
     [("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            request_enable <= 1'b0;",
       "    always @(posedge clk) begin\n        if (!rst_n) begin\n            request_enable <= 1'b0;")]),
    ("sram32_scan_bist_enable", "512x32 A_BIST_EN not forced low in scan", SRAM32,
     [("wire        test_on = bist_enable & ~scan_mode;", "wire        test_on = bist_enable;")]),
    ("sram32_scan_bist_memory_enable", "512x32 A_BIST_MEN not forced low in scan", SRAM32,
     [("wire        test_memory_enable = bist_memory_enable & ~scan_mode;",
       "wire        test_memory_enable = bist_memory_enable;")]),
    ("sram32_bist_men_from_enable", "512x32 A_BIST_MEN from the BIST enable", SRAM32,
     [(".A_BIST_MEN  (test_memory_enable),", ".A_BIST_MEN  (test_on),")]),
    ("sram32_bist_ren_polarity", "512x32 A_BIST_REN equal to A_BIST_WEN", SRAM32,
     [(".A_BIST_REN  (~bist_write),", ".A_BIST_REN  (bist_write),")]),
    ("sram32_pending_swapped", "512x32 read_pending branches swapped", SRAM32,
     [("read_pending <= test_on ? (test_memory_enable & ~bist_write) : (macro_enable & ~request_write);",
       "read_pending <= test_on ? (macro_enable & ~request_write) : (test_memory_enable & ~bist_write);")]),
    ("sram32_pending_functional_only", "512x32 read_pending from the functional side only", SRAM32,
     [("read_pending <= test_on ? (test_memory_enable & ~bist_write) : (macro_enable & ~request_write);",
       "read_pending <= macro_enable & ~request_write;")]),
    ("sram64_scan_bist_enable", "64x64 A_BIST_EN not forced low in scan", SRAM64,
     [("wire        test_on = bist_enable & ~scan_mode;", "wire        test_on = bist_enable;")]),
    ("sram64_scan_bist_memory_enable", "64x64 A_BIST_MEN not forced low in scan", SRAM64,
     [("wire        test_memory_enable = bist_memory_enable & ~scan_mode;",
       "wire        test_memory_enable = bist_memory_enable;")]),
    ("sram64_bist_wen_low", "64x64 A_BIST_WEN tied low", SRAM64,
     [(".A_BIST_WEN  (bist_write),", ".A_BIST_WEN  (1'b0),")]),
    ("sram64_bist_address_bit5", "64x64 A_BIST_ADDR[5] tied low", SRAM64,
     [(".A_BIST_ADDR (bist_address),", ".A_BIST_ADDR ({1'b0, bist_address[4:0]}),")]),
    ("sram64_pending_functional_writes", "64x64 functional read_pending on writes", SRAM64,
     [("(macro_enable & ~write);", "(macro_enable & write);")]),

    # burst_buffer, trellis_detector
    ("burst_gate_no_test", "burst macro gate without test_register", BURST,
     [(".enable      (enable_register | test_register),", ".enable      (enable_register),")]),
    ("burst_gate_scan_low", "burst macro gate without scan_en", BURST,
     [(".test_enable (scan_en),\n        .gated_clk   (macro_clk)", ".test_enable (1'b0),\n        .gated_clk   (macro_clk)")]),
    ("burst_test_register_stuck", "burst test_register stuck at 0", BURST,
     [("test_register <= test_enable;", "test_register <= 1'b0;")]),
    ("burst_test_register_reset_one", "burst test_register resets to 1", BURST,
     [("            test_register <= 1'b0;", "            test_register <= 1'b1;")]),
    ("burst_bb0_unit_clock", "u_bb0 on the unit clock", BURST,
     [("    sram_512x32 u_bb0 (\n        .clk        (macro_clk),", "    sram_512x32 u_bb0 (\n        .clk        (gated_clk),")]),
    ("burst_bb1_no_reset", "u_bb1 request enable without reset", BURST,
     [("    sram_512x32 u_bb1 (\n        .clk        (macro_clk),\n        .rst_n      (rst_n),",
       "    sram_512x32 u_bb1 (\n        .clk        (macro_clk),\n        .rst_n      (1'b1),")]),
    ("burst_bb2_bist_enable_low", "u_bb2 BIST enable tied low", BURST,
     [(".read_data  (macro_data[2]),\n        .bist_enable        (bist_enable),",
       ".read_data  (macro_data[2]),\n        .bist_enable        (1'b0),")]),
    ("burst_bb1_data_inverted", "u_bb1 BIST data inverted", BURST,
     [(".bist_data          (bist_data[32*1 +: 32])", ".bist_data          (~bist_data[32*1 +: 32])")]),
    ("burst_read_data_swapped", "test_read_data of bb2 and bb3 swapped", BURST,
     [("assign test_read_data = {macro_data[3], macro_data[2],", "assign test_read_data = {macro_data[2], macro_data[3],")]),
    ("trellis_gate_test_only", "metric macro gate on test_register only", TRELLIS,
     [(".enable      (enable_register | test_register),", ".enable      (test_register),")]),
    ("trellis_gate_scan_low", "metric macro gate without scan_en", TRELLIS,
     [(".test_enable (scan_en),\n        .gated_clk   (macro_clk)", ".test_enable (1'b0),\n        .gated_clk   (macro_clk)")]),
    ("trellis_test_register_inverted", "metric test_register loads ~test_enable", TRELLIS,
     [("test_register <= test_enable;", "test_register <= ~test_enable;")]),
    ("trellis_test_register_reset_one", "metric test_register resets to 1", TRELLIS,
     [("            test_register <= 1'b0;", "            test_register <= 1'b1;")]),
    ("trellis_mb1_unit_clock", "u_mb1 on the unit clock", TRELLIS,
     [("    sram_64x64 u_mb1 (\n        .clk        (macro_clk),", "    sram_64x64 u_mb1 (\n        .clk        (gated_clk),")]),
    ("trellis_mb2_bist_enable_low", "u_mb2 BIST enable tied low", TRELLIS,
     [(".read_data  (buffer_read_data[191:128]),\n        .bist_enable        (bist_enable),",
       ".read_data  (buffer_read_data[191:128]),\n        .bist_enable        (1'b0),")]),
    ("trellis_read_data_rotated", "test_read_data rotated by one macro", TRELLIS,
     [("assign test_read_data = buffer_read_data;",
       "assign test_read_data = {buffer_read_data[127:0], buffer_read_data[191:128]};")]),

    # karnali_bdm, slot_control, llr_output, register_file
    ("top_idle_no_output", "block_idle without output_empty", TOP,
     [(".block_idle                (slot_idle & output_empty),", ".block_idle                (slot_idle),")]),
    ("top_control_enable_low", "memory_bist sees CONTROL.enable 0", TOP,
     [(".control_enable            (control_enable),", ".control_enable            (1'b0),")]),
    ("top_bist_reset_cfg", "memory_bist on the register reset", TOP,
     [(".rst_n                     (core_rst_n),", ".rst_n                     (cfg_rst_n),")]),
    ("top_bist_scan_en_low", "memory_bist clock gate without scan_en", TOP,
     [(".scan_en                   (scan_en),", ".scan_en                   (1'b0),")]),
    ("top_burst_test_enable_metric", "burst buffer takes the metric test enable", TOP,
     [(".test_enable        (burst_test_enable),", ".test_enable        (metric_test_enable),")]),
    ("slot_idle_no_window", "block_idle without ~window_pending", SLOT,
     [("assign block_idle = ~window_pending & (search_state == SEARCH_IDLE) &",
       "assign block_idle = (search_state == SEARCH_IDLE) &")]),
    ("slot_idle_no_search", "block_idle without search idle", SLOT,
     [("assign block_idle = ~window_pending & (search_state == SEARCH_IDLE) &", "assign block_idle = ~window_pending &")]),
    ("slot_idle_no_bank1", "block_idle without bank1_free", SLOT,
     [("bank0_free & bank1_free &", "bank0_free &")]),
    ("slot_idle_no_detector", "block_idle without detector idle", SLOT,
     [("(detector_state == DETECTOR_IDLE) & ~enable_buffer & ~enable_detector;", "~enable_buffer & ~enable_detector;")]),
    ("slot_idle_no_buffer_enable", "block_idle without ~enable_buffer", SLOT,
     [("(detector_state == DETECTOR_IDLE) & ~enable_buffer & ~enable_detector;",
       "(detector_state == DETECTOR_IDLE) & ~enable_detector;")]),
    ("slot_idle_no_detector_enable", "block_idle without ~enable_detector", SLOT,
     [("(detector_state == DETECTOR_IDLE) & ~enable_buffer & ~enable_detector;",
       "(detector_state == DETECTOR_IDLE) & ~enable_buffer;")]),
    ("output_empty_inverted", "empty is busy", OUTPUT,
     [("assign empty = ~busy;", "assign empty = busy;")]),
    ("output_empty_always", "empty stuck at 1", OUTPUT,
     [("assign empty = ~busy;", "assign empty = 1'b1;")]),
    ("register_start_any_data", "start request without data bit 0", REGISTERS,
     [("(access_address == ADDRESS_MBIST_CONTROL) & access_data[0];", "(access_address == ADDRESS_MBIST_CONTROL);")]),
    ("register_start_on_reads", "start request on reads too", REGISTERS,
     [("assign mbist_start_request = write & (access_address", "assign mbist_start_request = access & (access_address")]),
    ("register_control_address", "MBIST_CONTROL at 0x33", REGISTERS,
     [("ADDRESS_MBIST_CONTROL = 6'h30;", "ADDRESS_MBIST_CONTROL = 6'h33;")]),
    ("register_control_not_blocked", "CONTROL written in a test", REGISTERS,
     [("ADDRESS_CONTROL: if (!mbist_busy) control_enable", "ADDRESS_CONTROL: control_enable")]),
    ("register_status_narrow", "MBIST_STATUS read without bit 10", REGISTERS,
     [("read_value = {21'd0, mbist_status};", "read_value = {22'd0, mbist_status[9:0]};")]),
    ("register_fail_no_valid", "MBIST_FAIL read without bit 31", REGISTERS,
     [("ADDRESS_MBIST_FAIL: read_value = mbist_fail;", "ADDRESS_MBIST_FAIL: read_value = {1'b0, mbist_fail[30:0]};")]),
]

# PROVED AND NETLIST MUTANTS
# A mutant that no case kills may be proved equal to the RTL by a harness of proofs/ (prove.sh),
# or killed by the scan shift test on a copy of the final netlist (scan_gate_mutants.sh), since
# the scan chains exist in the netlist only. Both run for such survivors after the cases.
PROOFS = {
    "slot_idle_no_search": "slot_control",
    "slot_idle_no_detector": "slot_control",
    "slot_idle_no_detector_enable": "slot_control",
    "bist_gate_no_reset": "memory_bist",
}
NETLIST_SCAN = ("burst_gate_scan_low", "trellis_gate_scan_low", "top_bist_scan_en_low")
PROVE = os.path.join(ROOT, "tests", "mbist", "proofs", "prove.sh")
SCAN_GATES = os.path.join(ROOT, "tests", "mbist", "scan_gate_mutants.sh")
PROOF_SECONDS = 600

# A comment changes nothing, so it must survive; the run fails if a case kills it.
CONTROL = ("control_comment", "a comment changed (control)", STATUS,
           [("    // FIRST FAILURE\n", "    // FIRST FAILURE OF A TEST\n")])


def apply(text, changes):
    for index, (old, _) in enumerate(changes):
        count = text.count(old)
        if count != 1:
            raise ValueError("%r occurs %d times" % (old, count))
        text = text.replace(old, "\0%d\0" % index)
    for index, (_, new) in enumerate(changes):
        text = text.replace("\0%d\0" % index, new)
    return text


# CASES
# Cheap and sharp cases first: fault_free finds most changes in a second, the refusals and mode
# changes the start rule, the faults the decode and the record.
def fault_names():
    with open(RUN) as stream:
        text = stream.read()
    block = re.search(r"fault_cases\(\) \{\n    cat <<'EOF'\n(.*?)\nEOF", text, re.S).group(1)
    return [line.split()[0] for line in block.splitlines() if line.strip()]


def case_order():
    faults = ["fault_" + name for name in fault_names()]
    first = ["fault_free", "refused_window", "refused_tail", "refused_bank", "enable_during", "scan_during", "start_during",
             "fault_tie_groups", "fault_element5_mb1", "fault_element4_bb2", "fault_late_word_bb2",
             "fault_late_word_mb1", "fault_tie_group_bb", "refused_slot", "reset_during"]
    last = ["flag_timing_stuck1_bb0", "flag_timing_late_word_mb1", "state_equal", "load_after"]
    with open(RUN) as stream:
        text = stream.read()
    known = set(faults) | set(last) | {name for name in first if "case_run %s " % name in text}
    order = [name for name in first if name in known]
    order += [name for name in faults if name not in order]
    order += last
    return order


# RUNS
# A case kills a mutant when its bench reports BENCH FAIL or it stops with an error after the bench
# began. A log where the bench never began is a copy that did not build.
def run_case(rtl, build, case):
    environment = dict(os.environ, BUILD_DIR=build, MBIST_CASES=case, MBIST_NEGATIVE="0")
    try:
        result = subprocess.run(["sh", RUN, "rtl", rtl], cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=CASE_SECONDS)
    except subprocess.TimeoutExpired:
        return "timeout", "no end after %d s" % CASE_SECONDS
    log = os.path.join(build, "rtl.%s.log" % case)
    lines = []
    if os.path.exists(log):
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
    began = any(line.startswith("test ") for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL ")]
    if result.returncode == 0 and "mbist %s passed" % case in result.stdout:
        return "passed", ""
    if failures:
        return "failed", failures[0]
    if began:
        errors = [line for line in lines if re.search(r"error|fatal", line, re.I)]
        return "failed", (errors or lines or ["exit status %d" % result.returncode])[0]
    if not lines:
        return "error", (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no log"]
    return "not compiled", next((line for line in lines if re.search(r"error", line, re.I)), lines[-1])


def judge(source, work, mutant, cases):
    name, _, path, changes = mutant
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, os.path.join(folder, "rtl"))
    if path:
        target = os.path.join(folder, "rtl", path)
        with open(target) as stream:
            text = stream.read()
        with open(target, "w") as stream:
            stream.write(apply(text, changes))
    start = time.time()
    for case in cases:
        outcome, detail = run_case(os.path.join(folder, "rtl"), os.path.join(folder, "run"), case)
        if outcome == "failed":
            return "killed", case, detail.strip()[:160], time.time() - start
        if outcome != "passed":
            return outcome, case, str(detail).strip()[:160], time.time() - start
    return "survived", "", "", time.time() - start


def prove(source, work, name):
    harness = PROOFS[name]
    environment = dict(os.environ, BUILD_DIR=os.path.join(work, "proofs"), PROOF_RTL=source,
                       PROOF_SECONDS=str(PROOF_SECONDS))
    start = time.time()
    result = subprocess.run(["sh", PROVE, name, harness], cwd=ROOT, env=environment, capture_output=True,
                            text=True)
    detail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
    verdict = "proved" if result.returncode == 0 else "survived"
    return verdict, "proofs/%s.sby" % harness, detail[0][:160], time.time() - start


# The scan test runs once for all netlist mutants; each line of the script names one it killed.
def scan_netlist(work, names):
    environment = dict(os.environ, BUILD_DIR=os.path.join(work, "scan_gates"))
    start = time.time()
    result = subprocess.run(["sh", SCAN_GATES], cwd=ROOT, env=environment, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    taken = time.time() - start
    verdicts = {}
    for name in names:
        line = next((l for l in lines if l.startswith(name + ": ")), "no report")
        killed = result.returncode == 0 and line.startswith(name + ": killed")
        verdicts[name] = ("netlist scan" if killed else "survived", "scan_gate_mutants.sh", line[:160], taken)
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mbist_mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutants to run, by name")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 4))

    source = os.path.abspath(args.rtl)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    names = [m[0] for m in MUTANTS]
    if len(set(names)) != len(names):
        print("two mutants share a name")
        return 2
    for name, _, path, changes in mutants + [CONTROL]:
        with open(os.path.join(source, path)) as stream:
            try:
                apply(stream.read(), changes)
            except ValueError as error:
                print("mutant %s does not apply to %s: %s" % (name, path, error))
                return 2
    cases = case_order()
    began = time.time()

    # The unchanged RTL must pass every case first.
    verdict, case, detail, _ = judge(source, work, ("unchanged", "", None, []), cases)
    if verdict != "survived":
        print("the unchanged RTL does not pass: %s in %s: %s" % (verdict, case, detail))
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda m: judge(source, work, m, cases), mutants + [CONTROL]))
    # proofs and the netlist scan test for the survivors that have them
    results = list(results)
    survivors = [m[0] for m, r in zip(mutants, results) if r[0] == "survived"]
    for index, mutant in enumerate(mutants):
        if mutant[0] in survivors and mutant[0] in PROOFS:
            results[index] = prove(source, work, mutant[0])
    scanned = [name for name in survivors if name in NETLIST_SCAN]
    if scanned:
        verdicts = scan_netlist(work, scanned)
        for index, mutant in enumerate(mutants):
            if mutant[0] in verdicts:
                results[index] = verdicts[mutant[0]]
    seconds = time.time() - began

    rows = []
    for (name, change, path, _), (verdict, case, detail, taken) in zip(mutants + [CONTROL], results):
        rows.append((name, path, change, verdict, case, detail, taken))
    table = os.path.join(work, "results.txt")
    with open(table, "w") as stream:
        stream.write("%-34s %-18s %-56s %-13s %-26s %6s  %s\n"
                     % ("mutant", "file", "change", "verdict", "case", "time", "first failure"))
        for name, path, change, verdict, case, detail, taken in rows:
            stream.write("%-34s %-18s %-56s %-13s %-26s %5.0fs  %s\n"
                         % (name, path, change, verdict, case, taken, detail))

    body, control = rows[:-1], rows[-1]
    killed = [r for r in body if r[3] == "killed"]
    proved = [r for r in body if r[3] == "proved"]
    scanned = [r for r in body if r[3] == "netlist scan"]
    survived = [r for r in body if r[3] == "survived"]
    uncompiled = [r for r in body if r[3] == "not compiled"]
    other = [r for r in body if r[3] not in ("killed", "proved", "netlist scan", "survived", "not compiled")]
    print("%d mutants: %d killed, %d proved, %d killed by the netlist scan test, %d survived, %d not compiled, "
          "%d without an answer" % (len(body), len(killed), len(proved), len(scanned), len(survived),
                                    len(uncompiled), len(other)))
    for name, path, change, verdict, case, detail, _ in proved:
        print("  proved: %s (%s, %s) in %s" % (name, path, change, case))
    for name, path, change, verdict, case, detail, _ in scanned:
        print("  killed by the netlist scan test: %s (%s, %s) in %s" % (name, path, change, case))
    for label, group in (("survived", survived), ("not compiled", uncompiled), ("no answer", other)):
        for name, path, change, verdict, case, detail, _ in group:
            print("  %s: %s (%s, %s) %s" % (label, name, path, change, detail))
    print("control %s: %s%s" % (control[0], control[3], " in " + control[4] if control[4] else ""))
    print("%d cases a mutant at most, %.0f s in all, %d jobs; table in %s" % (len(cases), seconds, jobs, table))
    if survived or other or control[3] != "survived":
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
