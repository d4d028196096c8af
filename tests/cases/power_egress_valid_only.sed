s/\.enable      ((tile_valid \& ~flush) | source_clamped),/.enable      (tile_valid \& ~flush),/
