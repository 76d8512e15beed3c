# Slice 7 gives both segments of the ending packet the next packet's tag
s/arrive_tag\[h\] = lane\[h\] < broadcast_tag_split/arrive_tag[h] = ((INDEX == 7) ? (lane[h] ^ 4'b1000) : lane[h]) < broadcast_tag_split/
