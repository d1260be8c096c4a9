# -----------------------------------------------------------------------------
# routed_inverted_arvalid.sed : driver of axi_arvalid made an inverter
# -----------------------------------------------------------------------------

# One buffer, inverter or delay cell statement at a time
/^ *sg13g2_\(buf\|inv\|dlygate4sd[0-9]\)_[0-9]\+ /{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }

  # Buffer or delay cell to inverter, or the reverse
  /(axi_arvalid)/{
    /sg13g2_dlygate4sd[0-9]_/{
      s/sg13g2_dlygate4sd[0-9]_[0-9]*/sg13g2_inv_1/
      s/\.X(axi_arvalid)/.Y(axi_arvalid)/
      b
    }
    /sg13g2_buf_/{
      s/sg13g2_buf_/sg13g2_inv_/
      s/\.X(axi_arvalid)/.Y(axi_arvalid)/
      b
    }
    s/sg13g2_inv_/sg13g2_buf_/
    s/\.Y(axi_arvalid)/.X(axi_arvalid)/
  }
}
