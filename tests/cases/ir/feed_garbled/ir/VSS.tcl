set ::so::ohms [list "M1" "1.268" "M2" "0.832" "M8" "0.401"]
