// ---------------------------------------------------------------------------
// end_tag.svh    Lemma of the slice 7 segment 15 tag edit
// ---------------------------------------------------------------------------
// A wrong tag on segment 15 stays one above the right tag, which segment 14
// still holds and marks until both are written together.
if (shadow_valid[1] && !shadow_written[1]) begin
    assert (shadow_tag[1] == probe_tag[7][1]
            || (probe_valid[7][0] && !probe_written[7][0] && probe_tag[7][0] == probe_tag[7][1]
                && shadow_tag[1] == probe_tag[7][1] + TAG_BITS'(1)));
end
