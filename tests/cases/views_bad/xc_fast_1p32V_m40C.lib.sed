/^    pin("sys_frame") {$/,/^    }$/ {
  s/^\(      \(rise_\|fall_\)\?capacitance : \)[0-9.]*;$/\10.2000;/
  s/^\(      \(rise_\|fall_\)capacitance_range (\)[^)]*)/\10.2000, 0.2000)/
}
