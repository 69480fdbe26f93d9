/^u_slice2	return	hold	/d
