// ---------------------------------------------------------------------------
// odd_tag.svh    Lemmas of the slice 5 segment 11 tag edit
// ---------------------------------------------------------------------------
// A waiting packet with segment 11 not yet written is marked busy by
// another segment too. Segment 11 closed and not yet written beside no
// segment 10 of its own packet is the first of an 8-segment packet that
// ended in the same group, whose segment 12 waits for the same write.
if (probe_valid[5][1] && !probe_written[5][1]
        && TAIL_BITS'(TAG_BITS'(probe_tag[5][1] - commit_tag)) < uncommitted) begin
    assert ((probe_valid[5][0] && !probe_written[5][0] && probe_tag[5][0] == probe_tag[5][1])
            || slice_busy[0][probe_tag[5][1]] || slice_busy[1][probe_tag[5][1]]
            || slice_busy[2][probe_tag[5][1]] || slice_busy[3][probe_tag[5][1]]
            || slice_busy[4][probe_tag[5][1]] || slice_busy[6][probe_tag[5][1]]
            || slice_busy[7][probe_tag[5][1]]);
end
if (probe_valid[5][1] && !probe_written[5][1] && !probe_open[5][1]
        && !(probe_valid[5][0] && !probe_written[5][0] && probe_tag[5][0] == probe_tag[5][1])) begin
    assert (probe_valid[6][0] && !probe_written[6][0] && probe_tag[6][0] == probe_tag[5][1]);
end
