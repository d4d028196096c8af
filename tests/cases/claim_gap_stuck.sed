# A claim that never ends: the claimed output grants only its claiming input from then on
s/else if (claim_done)$/else if (1'b0)/
