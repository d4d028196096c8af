# The egress flit bank loads a flit whose valid the flush drops
s/^        \.enable      ((tile_valid & ~flush) | source_clamped),$/        .enable      (tile_valid | source_clamped),/
