# Base B after the tree: protect the spare flops, then finish as the speed grade

set protected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr protected
    }
}
puts "post_cts: protected $protected spare flops"

source $::env(PROJECT_DIR)/flow/cts_finish.tcl
