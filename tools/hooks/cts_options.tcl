# laypnr: the latency set on the bank clock pins is built as skew
set ::cts_tool_options {-latency_as_skew}
