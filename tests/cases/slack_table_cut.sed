# Drops the hold row of clk_fabric from a routed slack table.
/^hold   clk_fabric /d
