# ==============================================================================
# evaluator_nets.tcl : evaluator register inputs held from repairs
# ==============================================================================

# Delay cells on the evaluators' sum inputs come straight off their setup
# slack (run 08). hold_evaluator_nets 1 marks those nets dont-touch, so that
# hold repair leaves them alone, and hold_evaluator_nets 0 frees them.
proc hold_evaluator_nets {hold} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {\.u_(delay|phase)\.\S+_reg$} [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            [$data getNet] setDoNotTouch $hold
            incr count
        }
    }
    return $count
}
