# clock nets are routed on M4 to M6, so the tree is sized with M5's resistance instead of the platform's average
set_wire_rc -clock -layer M5
