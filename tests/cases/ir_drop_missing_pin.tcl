# The VDD straps lose their pins, so the top has nowhere to feed the partition.
foreach bterm [[$block findNet VDD] getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
