# the router's tree builder trades skew for slack unless its own -max_skew bounds it
set cts_tool_options [list -max_skew $cts_max_skew]
