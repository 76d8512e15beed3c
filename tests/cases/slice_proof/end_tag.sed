# Slice 7 gives segment 15 the next packet's tag when the group ends a packet
s/arrive_tag\[h\] = lane\[h\] < broadcast_tag_split/arrive_tag[h] = ((INDEX == 7 \&\& h == 1) ? (lane[h] ^ 4'b1000) : lane[h]) < broadcast_tag_split/
