s/\.enable      (tile_valid | source_clamped),/.enable      (tile_valid),/
