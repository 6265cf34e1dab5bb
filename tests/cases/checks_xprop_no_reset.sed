# Remove the link reset of the outstanding-flit count
/^[[:space:]]*outstanding <= 6'd0;[[:space:]]*$/d
