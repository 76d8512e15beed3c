#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slice_proof.py    Formal model of one edited packer slice
# ---------------------------------------------------------------------------

# The model holds the lane decode and compaction as written, the packer as
# written, and a second copy of one slice with an edit, driven by the same
# signals as the original slice. The assertions compare everything that
# leaves the slice: the SRAM pins while they are used, the SOP copy, and the
# commit run that its busy tags steer. Until the first mismatch the two
# copies see the same inputs, so a proof means that the edit never changes
# the packer's behaviour from a zero start.

import argparse
import os
import subprocess
import sys

SLICE_OUTPUT_END = "    output logic [63:0]                copy_data\n);"
SLICE_INSTANCE_END = "            .copy_data              (copy_data[k])\n"
SLICE_BUSY = "    logic [SLICES-1:0][TAGS-1:0]   slice_busy;\n"
SOP_COPY = "    // SOP copy\n"
FEED = "    // -----------------------------------------------------------------------\n    // Descriptor SRAM and prefetch feed"


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"slice_proof: {name}: expected one match, found {text.count(old)}")
    return text.replace(old, new)


def without_concurrent_checks(text):
    return "\n".join(line for line in text.split("\n") if not line.strip().startswith("assert property"))


def probed_slice(text, module):
    text = without_concurrent_checks(text)
    text = replace_once(text, "module frm_packer_slice ", f"module {module} ", "module name")
    text = replace_once(text, SLICE_OUTPUT_END,
                        "    output logic [63:0]                copy_data,\n"
                        "    output logic                       probe_ce,\n"
                        "    output logic                       probe_we,\n"
                        "    output logic [WORD_BITS-1:0]       probe_addr,\n"
                        "    output logic [127:0]               probe_wdata,\n"
                        "    output logic [1:0]                 probe_valid,\n"
                        "    output logic [1:0]                 probe_written,\n"
                        "    output logic [1:0]                 probe_open,\n"
                        "    output logic [1:0][TAG_BITS-1:0]   probe_tag\n);", "slice ports")
    return replace_once(text, "\nendmodule",
                        "\n    assign probe_ce = sram_ce;\n"
                        "    assign probe_we = sram_we;\n"
                        "    assign probe_addr = sram_addr;\n"
                        "    assign probe_wdata = sram_wdata;\n"
                        "    assign probe_valid = fill_valid;\n"
                        "    assign probe_written = fill_written;\n"
                        "    assign probe_open = fill_open;\n"
                        "    assign probe_tag = fill_tag;\n\nendmodule", "slice end")


def shadow_packer(text, index, lemmas):
    text = without_concurrent_checks(text)
    text = replace_once(text, SLICE_BUSY, SLICE_BUSY +
                        "    logic [SLICES-1:0]             probe_ce;\n"
                        "    logic [SLICES-1:0]             probe_we;\n"
                        "    logic [SLICES-1:0][WORD_BITS-1:0] probe_addr;\n"
                        "    logic [SLICES-1:0][127:0]      probe_wdata;\n"
                        "    logic [SLICES-1:0][1:0]        probe_valid;\n"
                        "    logic [SLICES-1:0][1:0]        probe_written;\n"
                        "    logic [SLICES-1:0][1:0]        probe_open;\n"
                        "    logic [SLICES-1:0][1:0][TAG_BITS-1:0] probe_tag;\n", "probe wires")
    text = replace_once(text, SLICE_INSTANCE_END,
                        "            .copy_data              (copy_data[k]),\n"
                        "            .probe_ce               (probe_ce[k]),\n"
                        "            .probe_we               (probe_we[k]),\n"
                        "            .probe_addr             (probe_addr[k]),\n"
                        "            .probe_wdata            (probe_wdata[k]),\n"
                        "            .probe_valid            (probe_valid[k]),\n"
                        "            .probe_written          (probe_written[k]),\n"
                        "            .probe_open             (probe_open[k]),\n"
                        "            .probe_tag              (probe_tag[k])\n", "slice instance")
    shadow = f"""    // Edited copy of slice {index}
    logic [TAGS-1:0]               shadow_busy;
    logic                          shadow_copy_ready;
    logic [63:0]                   shadow_copy_data;
    logic [127:0]                  shadow_read_data;
    logic                          shadow_ce;
    logic                          shadow_we;
    logic [WORD_BITS-1:0]          shadow_addr;
    logic [127:0]                  shadow_wdata;
    logic [1:0]                    shadow_valid;
    logic [1:0]                    shadow_written;
    logic [1:0]                    shadow_open;
    logic [1:0][TAG_BITS-1:0]      shadow_tag;

    frm_packer_slice_edit #(
        .INDEX     ({index}),
        .WORD_BITS (WORD_BITS),
        .TAG_BITS  (TAG_BITS)
    ) u_shadow (
        .clk_core               (clk_core),
        .core_reset             (core_reset),
        .broadcast_data         (broadcast_data),
        .broadcast_rebase       (broadcast_rebase),
        .broadcast_place_base   (broadcast_place_base),
        .next_position          (write_position[POSITION_BITS-1:0]),
        .broadcast_lane_low     (broadcast_lane_low),
        .broadcast_lane_high    (broadcast_lane_high),
        .broadcast_tag_split    (broadcast_tag_split),
        .broadcast_tag_before   (broadcast_tag_before),
        .broadcast_rewind       (broadcast_rewind),
        .broadcast_restore      (broadcast_restore),
        .broadcast_commit       (broadcast_commit),
        .broadcast_first_here   (broadcast_first_here),
        .packet_open            (storing),
        .open_tag               (open_tag),
        .restore_position       (start_position[POSITION_BITS-1:0]),
        .copy                   (copy),
        .read_enable            (buffer_read_enable[{index}]),
        .read_word              (buffer_read_word),
        .read_data              (shadow_read_data),
        .busy_tags              (shadow_busy),
        .copy_ready             (shadow_copy_ready),
        .copy_data              (shadow_copy_data),
        .probe_ce               (shadow_ce),
        .probe_we               (shadow_we),
        .probe_addr             (shadow_addr),
        .probe_wdata            (shadow_wdata),
        .probe_valid            (shadow_valid),
        .probe_written          (shadow_written),
        .probe_open             (shadow_open),
        .probe_tag              (shadow_tag)
    );

"""
    text = replace_once(text, SOP_COPY, shadow + SOP_COPY, "SOP copy")
    compare = f"""    // Commit run with the copy's busy tags
    logic [TAGS-1:0]               shadow_busy_all;
    logic [TAIL_BITS-1:0]          shadow_commit_run;
    logic                          shadow_commit_stop;

    always_comb begin
        shadow_busy_all = shadow_busy;
        for (int k = 0; k < SLICES; k++) begin
            if (k != {index}) begin
                shadow_busy_all = shadow_busy_all | slice_busy[k];
            end
        end
        shadow_commit_run = '0;
        shadow_commit_stop = 1'b0;
        for (int i = 0; i < TAIL; i++) begin
            if (TAIL_BITS'(i) >= uncommitted || shadow_busy_all[TAG_BITS'(commit_tag + TAG_BITS'(i))]) begin
                shadow_commit_stop = 1'b1;
            end
            if (!shadow_commit_stop) begin
                shadow_commit_run = shadow_commit_run + TAIL_BITS'(1);
            end
        end
    end

    // Slice outputs against the copy's
    always_comb begin
        assert (shadow_commit_run == commit_run);
        assert (shadow_ce == probe_ce[{index}]);
        assert (!probe_ce[{index}] || shadow_we == probe_we[{index}]);
        assert (!probe_ce[{index}] || shadow_addr == probe_addr[{index}]);
        assert (!(probe_ce[{index}] && probe_we[{index}]) || shadow_wdata == probe_wdata[{index}]);
        assert (shadow_copy_ready == copy_ready[{index}]);
        assert (!copy_ready[{index}] || shadow_copy_data == copy_data[{index}]);
    end

"""
    if lemmas is not None:
        compare += LEMMAS.format(index=index, case=lemmas)
    return replace_once(text, FEED, compare + FEED, "descriptor feed")


# Lemmas of the original packer and of the copy, asserted beside the
# comparison and so proved with it, never assumed. They give the engine the
# induction steps that it does not find alone: the backlog of packets that
# wait for their rows stays at 3 or less, the open tag follows the oldest
# waiting tag, and every segment not yet in the SRAM carries a tag between
# the oldest waiting one and the open one.
LEMMAS = """    // Lemmas
    always_comb begin
        if (!core_reset) begin
            assert (uncommitted <= TAIL_BITS'(3));
            assert (open_tag == commit_tag + TAG_BITS'(uncommitted) + TAG_BITS'(broadcast_commit));
            for (int k = 0; k < SLICES; k++) begin
                for (int h = 0; h < 2; h++) begin
                    if (probe_valid[k][h] && !probe_written[k][h]) begin
                        assert (TAIL_BITS'(TAG_BITS'(probe_tag[k][h] - commit_tag)) <= uncommitted + TAIL_BITS'(broadcast_commit));
                    end
                    if (probe_valid[k][h] && probe_open[k][h]) begin
                        assert (probe_tag[k][h] == broadcast_tag_before);
                    end
                end
                if (probe_valid[k][0] && probe_open[k][0] && !probe_valid[k][1]) begin
                    assert (!probe_written[k][0]);
                end
            end
            assert (shadow_valid == probe_valid[{index}]);
            assert (shadow_written == probe_written[{index}]);
            assert (shadow_open == probe_open[{index}]);
{case}
        end
    end

"""


# The reader is replaced by free inputs: a read can come in any cycle that
# core_phase marks once the phase has settled after a core reset, and the
# read position and prefetch room are arbitrary. CRC results are free, and
# the data clock gates pass every edge, which changes only data values.
ENVIRONMENT = """module slice_proof_top (
    input  logic         clk_core,
    input  logic         core_reset,
    input  logic         rx_valid,
    input  logic [7:0]   rx_ctrl,
    input  logic [511:0] rx_data,
    input  logic [7:0]   crc_error,
    input  logic         read_request,
    input  logic         phase_settle,
    input  logic [7:0]   buffer_read_word,
    input  logic [8:0]   read_position_word,
    input  logic [2:0]   prefetch_room
);

    logic         in_valid;
    logic [7:0]   in_ctrl;
    logic [511:0] in_data;
    logic [511:0] dec_data;
    logic [7:0]   dec_keep;
    logic [3:0]   pkt_count;
    logic         pkt_end;
    logic [3:0]   pkt_end_count;
    logic [3:0]   pkt_end_bytes;
    logic         pkt_end_error;
    logic         pkt_end_runt;
    logic [15:0]  pkt_end_length;
    logic [4:0]   pkt_end_stamp;
    logic [7:0]   pkt_end_lanes;
    logic         pkt_start;
    logic [7:0]   pkt_start_channel;
    logic [7:0]   pkt_start_lanes;
    logic         pkt_through;
    logic [3:0]   dec_proto_errors;
    logic [2:0]   dec_runt_drops;

    frm_lane_decode u_decode (
        .clk (clk_core), .core_reset (core_reset), .test_mode (1'b0),
        .rx_valid (rx_valid), .rx_ctrl (rx_ctrl), .rx_data (rx_data),
        .in_valid (in_valid), .in_ctrl (in_ctrl), .in_data (in_data),
        .dec_data (dec_data), .dec_keep (dec_keep), .pkt_count (pkt_count),
        .pkt_end (pkt_end), .pkt_end_count (pkt_end_count), .pkt_end_bytes (pkt_end_bytes),
        .pkt_end_error (pkt_end_error), .pkt_end_runt (pkt_end_runt), .pkt_end_length (pkt_end_length),
        .pkt_end_stamp (pkt_end_stamp), .pkt_end_lanes (pkt_end_lanes), .pkt_start (pkt_start),
        .pkt_start_channel (pkt_start_channel), .pkt_start_lanes (pkt_start_lanes),
        .pkt_through (pkt_through), .dec_proto_errors (dec_proto_errors), .dec_runt_drops (dec_runt_drops)
    );

    logic [3:0]   cmp_count;
    logic [511:0] cmp_data;
    logic         cmp_end;
    logic [3:0]   cmp_end_count;
    logic [3:0]   cmp_end_bytes;
    logic         cmp_end_error;
    logic         cmp_end_runt;
    logic [15:0]  cmp_end_length;
    logic [4:0]   cmp_end_stamp;
    logic         cmp_start;
    logic [7:0]   cmp_start_channel;

    frm_compact u_compact (
        .clk (clk_core), .test_mode (1'b0), .dec_data (dec_data), .dec_keep (dec_keep),
        .pkt_count (pkt_count), .pkt_end (pkt_end), .pkt_end_count (pkt_end_count),
        .pkt_end_bytes (pkt_end_bytes), .pkt_end_error (pkt_end_error), .pkt_end_runt (pkt_end_runt),
        .pkt_end_length (pkt_end_length), .pkt_end_stamp (pkt_end_stamp), .pkt_end_lanes (pkt_end_lanes),
        .pkt_start (pkt_start), .pkt_start_channel (pkt_start_channel), .pkt_start_lanes (pkt_start_lanes),
        .pkt_through (pkt_through), .crc_error (crc_error),
        .cmp_count (cmp_count), .cmp_data (cmp_data), .cmp_end (cmp_end), .cmp_end_count (cmp_end_count),
        .cmp_end_bytes (cmp_end_bytes), .cmp_end_error (cmp_end_error), .cmp_end_runt (cmp_end_runt),
        .cmp_end_length (cmp_end_length), .cmp_end_stamp (cmp_end_stamp), .cmp_start (cmp_start),
        .cmp_start_channel (cmp_start_channel)
    );

    // Phase and reads
    logic toggle;
    logic settled;
    logic core_phase;
    logic read_enable;

    always_ff @(posedge clk_core) begin
        toggle <= ~toggle;
        settled <= core_reset ? 1'b0 : (settled | phase_settle);
    end

    assign core_phase = settled & toggle;
    assign read_enable = read_request & core_phase;

    always_comb assume (prefetch_room <= 3'd6);

    logic [1023:0] buffer_read_data;
    logic [1:0]    desc_push_count;
    logic [47:0]   desc_push_data;
    logic          done_valid;
    logic [7:0]    done_channel;
    logic          done_good;
    logic [15:0]   done_length;
    logic          done_overflow;
    logic          latency_valid;
    logic [4:0]    latency_cycles;

    frm_packer u_packer (
        .clk_core (clk_core), .core_reset (core_reset), .core_phase (core_phase),
        .cmp_count (cmp_count), .cmp_data (cmp_data), .cmp_end (cmp_end), .cmp_end_count (cmp_end_count),
        .cmp_end_bytes (cmp_end_bytes), .cmp_end_error (cmp_end_error), .cmp_end_runt (cmp_end_runt),
        .cmp_end_length (cmp_end_length), .cmp_end_stamp (cmp_end_stamp), .cmp_start (cmp_start),
        .cmp_start_channel (cmp_start_channel),
        .buffer_read_enable ({8{read_enable}}), .buffer_read_word (buffer_read_word),
        .buffer_read_data (buffer_read_data), .read_position_word (read_position_word),
        .prefetch_room (prefetch_room), .desc_push_count (desc_push_count), .desc_push_data (desc_push_data),
        .done_valid (done_valid), .done_channel (done_channel), .done_good (done_good),
        .done_length (done_length), .done_overflow (done_overflow),
        .latency_valid (latency_valid), .latency_cycles (latency_cycles)
    );

endmodule
"""

# The SRAM macros are left as black boxes. Their pins are compared, so the
# read data of the two copies never needs to agree.
STUBS = """(* blackbox *)
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule

(* blackbox *)
module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
endmodule

module frm_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
    assign gated_clk = clk;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Write the formal model of one edited packer slice.")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--edit", required=True, help="sed script applied to the slice copy")
    parser.add_argument("--slice", type=int, required=True, help="index of the edited slice")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lemmas", help="assertions of this edit, added to the packer lemmas")
    args = parser.parse_args()

    rtl = os.path.join(args.root, "rtl")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(rtl, "frm_packer_slice.sv")) as handle:
        slice_text = handle.read()
    edited = subprocess.run(["sed", "-f", os.path.abspath(args.edit)], input=slice_text,
                            capture_output=True, text=True, check=True).stdout
    if edited == slice_text:
        sys.exit("slice_proof: the edit changed nothing")

    with open(os.path.join(rtl, "frm_packer.sv")) as handle:
        packer_text = handle.read()

    lemmas = None
    if args.lemmas:
        with open(args.lemmas) as handle:
            lemmas = "".join("            " + line if line.strip() else line
                             for line in handle if not line.startswith("//"))

    files = {
        "slice_original.sv": probed_slice(slice_text, "frm_packer_slice"),
        "slice_edit.sv": probed_slice(edited, "frm_packer_slice_edit"),
        "packer_shadow.sv": shadow_packer(packer_text, args.slice, lemmas),
        "stubs.sv": STUBS,
        "top.sv": ENVIRONMENT,
    }
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)

    sources = [os.path.join(out, "stubs.sv")] + \
              [os.path.join(rtl, name) for name in ("frm_sram_256x128.sv", "frm_sram_256x64.sv",
                                                   "frm_lane_decode.sv", "frm_compact.sv")] + \
              [os.path.join(out, name) for name in ("slice_original.sv", "slice_edit.sv", "packer_shadow.sv", "top.sv")]

    # Every register starts at zero in both copies
    with open(os.path.join(out, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\nmulticlock off\n\n")
        handle.write("[engines]\nabc pdr\n\n")
        handle.write("[script]\n")
        handle.write("read_slang -j 1 --top slice_proof_top " + " ".join(sources) + "\n")
        handle.write("prep -top slice_proof_top\n")
        handle.write("setundef -zero -init\n")


if __name__ == "__main__":
    main()
