s/\.enable      (cfg_req | rst),/.enable      (cfg_req),/
