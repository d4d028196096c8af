# Claim only for a header that lacks credits, not for one whose input is inside a packet
s/assign claim_set = |(oldest\[8\*o +: 8\] & (short\[8\*o +: 8\] | locked));$/assign claim_set = |(oldest[8*o +: 8] \& short[8*o +: 8]);/
