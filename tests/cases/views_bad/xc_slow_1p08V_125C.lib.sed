/^    pin("ad_tx_valid") {$/,/^    }$/d
