/^    pin("scan_en") {$/,/^    }$/ {
  /^      timing() {$/ {
    N
    /related_pin : "pclk";/ {
      :group
      N
      /\n      }$/!b group
      d
    }
  }
}
