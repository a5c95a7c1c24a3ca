set ::so::volts "0.7"
set ::so::watts [list "u_copy" "0.0014" "u_slice0" "0.0007" "u_slice1" "0.0007" "u_slice2" "0.0007" "u_slice3" "0.0007"]
set ::so::ohms [list "M4" "0.487" "M5" "0.463" "M6" "0.38"]
