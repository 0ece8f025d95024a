# Nothing is transferred while shifting, so the ECO revision takes the base shift constraints unchanged.
source constraints/ste_shift.sdc
