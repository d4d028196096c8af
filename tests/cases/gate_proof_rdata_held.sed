# The tile's read data gate without its non-zero term: a read value is never cleared
s/\.enable      (rst | cfg_req | (|cfg_rdata)),/.enable      (rst | cfg_req),/
