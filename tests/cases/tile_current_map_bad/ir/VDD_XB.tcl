set ::so::sources [list [list "M6" [list "1000" "1000" "1288" "1288"]] [list "M6" [list "5000" "1000" "5288" "1288"]]]
