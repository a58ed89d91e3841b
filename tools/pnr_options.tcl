# laypnr annotates extracted parasitics for timing only when asked
set extract_options {-for_timing}
