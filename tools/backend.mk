# commands of the place and route tool that the back-end scripts call by neutral names
export LAYOUT_HOOKS := tools/layout_hooks.tcl
