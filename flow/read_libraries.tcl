source [file dirname [info script]]/settings/common.tcl

set_thread_count $thread_count

define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}
