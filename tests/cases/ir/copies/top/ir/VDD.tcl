namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "a" "1e-06"]
set ::so::sources [list [list "M9" [list "0" "0" "1000" "1000"]]]
