# Counter set 0 never takes a clock edge
s/^\(            \.enable      \)(set_enable),$/\1((s == 0) ? 1'b0 : set_enable),/
