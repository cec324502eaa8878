# CTM engineering change order, sourced by the ECO stage
