# Memory clock branches of sea_spike

source [file join [file dirname [info script]] memory_pins.tcl]
set block [ord::get_db_block]

# Give each memory and its capture registers a branch of their own
# Left alone, the tree builder spreads a memory's capture registers over subtrees that part near the
# root, and the memory clock rides on yet another, so that skew and derates between them eat into the
# read path. One buffer at the memory clock pin, driving that pin and the capture registers, makes the
# tree builder grow them a subtree of their own and balance it against the rest. The buffer is kept
# from changes, or the tree builder copies it and parts the branch again.
set root_master sg13g2_buf_8
set index 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set clock_pin [memory_clock_pin $macro]
    set clocks [capture_clock_pins $macro]
    set source [$clock_pin getNet]
    foreach clock $clocks {
        if {[$clock getNet] ne $source} {
            error "memory clocks: a capture register of [$macro getName] has another clock net than the memory"
        }
    }
    set box [$clock_pin getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] "memory_clock_${index}_root"]
    $root setLocation [$box xMin] [$box yMin]
    $root setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "memory_clock_${index}"]
    [$root findITerm A] connect $source
    [$root findITerm X] connect $branch
    foreach iterm [concat $clocks [list $clock_pin]] {
        $iterm disconnect
        $iterm connect $branch
    }
    $root setDoNotTouch 1
    puts "Memory clock: [$macro getName] and [llength $clocks] capture registers on branch memory_clock_${index}"
    incr index
}
global_connect
