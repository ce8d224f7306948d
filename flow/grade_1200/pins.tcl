# Pin placement from revision A

# Put every signal pin where revision A has it, so that the speed grade
# takes revision A's place on the chip.
source $::env(PROJECT)/flow/grade_1200/pin_places.tcl

# Fix the pins so that later pin placement leaves them where they are.
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
