# Take one SRAM's VDD! pin off its net after global_connect
proc pdn_hook {} {
  foreach inst [instances_of_type BLOCK] {
    [$inst findITerm VDD!] disconnect
    return
  }
}
